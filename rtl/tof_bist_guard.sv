// BIST entry and memory enable guard

module tof_bist_guard (
    input  logic clk,
    input  logic rst_n,
    input  logic bist_en,
    input  logic clearing,
    output logic bist_select,
    output logic func_mem_en,
    output logic bist_mem_en,
    output logic bist_active,
    output logic hold_candidates,
    output logic hit_drop,
    output logic clear_start
);

    logic bist_seen_q;
    logic bist_pins_q;
    logic bist_after_q;
    logic func_mem_en_q;
    logic bist_mem_en_q;
    logic clear_start_q;
    logic clear_wait_q;
    logic func_mem_en_next;

    // Pipeline bist_en to the BIST_EN pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_seen_q  <= 1'b0;
            bist_after_q <= 1'b0;
        end else begin
            bist_seen_q  <= bist_en;
            bist_after_q <= bist_pins_q;
        end
    end

    // Clear the flops on macro pins at a clock edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_pins_q <= 1'b0;
        end else begin
            bist_pins_q <= bist_seen_q;
        end
    end

    // Hold every enable low in the cycle before and the cycle after a
    // BIST_EN change, as the macros require. Each enable is registered one
    // cycle ahead from bist_en and the first two stages.
    assign func_mem_en_next = !(bist_en || bist_seen_q || bist_pins_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            func_mem_en_q <= 1'b1;
            bist_mem_en_q <= 1'b0;
        end else begin
            func_mem_en_q <= func_mem_en_next;
            bist_mem_en_q <= bist_en && bist_seen_q && bist_pins_q;
        end
    end

    // clear_start_q leaves reset set, which starts the clear in the first
    // cycle after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_start_q <= 1'b1;
        end else begin
            clear_start_q <= func_mem_en_next && !func_mem_en_q;
        end
    end

    // Hold hits and candidates until the scrubbers have started clearing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_wait_q <= 1'b1;
        end else if (bist_en || bist_seen_q || bist_pins_q || bist_after_q) begin
            clear_wait_q <= 1'b1;
        end else if (clearing && !clear_start_q) begin
            clear_wait_q <= 1'b0;
        end
    end

    assign bist_select     = bist_pins_q;
    assign func_mem_en     = func_mem_en_q;
    assign bist_mem_en     = bist_mem_en_q;
    assign bist_active     = bist_seen_q || bist_pins_q || bist_after_q;
    assign clear_start     = clear_start_q;
    assign hold_candidates = bist_en || bist_active || clear_wait_q;
    assign hit_drop        = bist_en || bist_active || clear_wait_q || clearing;

endmodule
