// Registers and counters

module tof_regs (
    input  logic        clk,
    input  logic        rst_n,

    // handshake with the APB slave
    input  logic        apb_rst_n,
    input  logic        apb_link,
    input  logic        apb_req,
    input  logic        apb_write,
    input  logic [11:0] apb_addr,
    input  logic [31:0] apb_wdata,
    output logic        apb_ack,
    output logic [31:0] apb_rdata,
    output logic        apb_err,
    output logic        core_ready,

    // status and events
    input  logic        clearing,
    input  logic        bist_active,
    input  logic [2:0]  queue_count,
    input  logic [3:0]  hit_dropped,
    input  logic        cand_accept,
    input  logic        res_valid,
    input  logic        res_accepted,

    // register values
    output logic [15:0] chi2_max,
    output logic [11:0] slope_min,
    output logic [11:0] slope_max,
    output logic [5:0]  age_limit,
    output logic [9:0]  t0_min,
    output logic [9:0]  t0_max,
    output logic        t0_outside,

    // road table port
    output logic        road_req,
    output logic        road_write,
    output logic [7:0]  road_addr,
    output logic        road_upper,
    output logic [31:0] road_wdata,
    input  logic        road_grant,
    input  logic [63:0] road_rdata
);

    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_STATUS     = 12'h004;
    localparam logic [11:0] ADDR_CHI2_MAX   = 12'h008;
    localparam logic [11:0] ADDR_SLOPE_MIN  = 12'h00C;
    localparam logic [11:0] ADDR_SLOPE_MAX  = 12'h010;
    localparam logic [11:0] ADDR_AGE_LIMIT  = 12'h014;
    localparam logic [11:0] ADDR_T0_MIN     = 12'h018;
    localparam logic [11:0] ADDR_T0_MAX     = 12'h01C;
    localparam logic [11:0] ADDR_HIT_DROPS  = 12'h020;
    localparam logic [11:0] ADDR_CANDIDATES = 12'h024;
    localparam logic [11:0] ADDR_ACCEPTED   = 12'h028;
    localparam logic [31:0] BLOCK_ID        = 32'h544F_4601;

    typedef enum logic [2:0] {
        IDLE,
        EXECUTE,
        ROAD_WAIT,
        ROAD_READ,
        ROAD_CAPTURE
    } state_t;

    state_t      state_q;
    logic        req_seen;
    logic        apb_alive;
    logic        link_seen;
    logic        ready_q;
    logic        ack_q;
    logic        owned_q;
    logic        accept;
    logic        finish;
    logic        road_req_q;
    logic        cmd_write_q;
    logic [11:0] cmd_addr_q;
    logic [31:0] cmd_wdata_q;
    logic [31:0] rdata_q;
    logic        err_q;
    logic        is_road;
    logic        is_register;
    logic [31:0] register_value;
    logic        write_strobe;
    logic [2:0]  drop_count;
    logic [15:0] chi2_max_q;
    logic [11:0] slope_min_q;
    logic [11:0] slope_max_q;
    logic [5:0]  age_limit_q;
    logic [9:0]  t0_min_q;
    logic [9:0]  t0_max_q;
    logic        t0_outside_q;
    logic [31:0] hit_drops_q;
    logic [31:0] candidates_q;
    logic [31:0] accepted_q;

    // Synchronize the request and the APB reset
    // The request synchronizer leaves reset as 1, so a request that was
    // pending across a core reset is not taken until it has been seen low.
    tof_sync #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_req),
        .q     (req_seen)
    );

    tof_sync #(
        .RESET_VALUE (1'b0)
    ) u_preset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_rst_n),
        .q     (apb_alive)
    );

    tof_sync #(
        .RESET_VALUE (1'b0)
    ) u_link_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (apb_link),
        .q     (link_seen)
    );

    // Handshake flops
    // An APB reset clears them only through its synchronized copy, so a
    // command already taken runs to its end without an acknowledge. Ready
    // stays low until the request is seen low, which also keeps a stale
    // request from being taken a second time. After a core reset it also
    // waits for the slave's link flag, which the slave sets only once it has
    // seen ready low, so no request raised on a stale copy of ready is taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            ack_q   <= 1'b0;
        end else if (!apb_alive) begin
            ready_q <= 1'b0;
            ack_q   <= 1'b0;
        end else if (!req_seen) begin
            ready_q <= ready_q || link_seen;
            ack_q   <= 1'b0;
        end else if (finish && owned_q) begin
            ack_q <= 1'b1;
        end
    end

    // Track whether the command in hand belongs to the current APB session
    // A command taken before an APB reset still runs to its end, but its
    // acknowledge would otherwise answer the next transfer with old data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owned_q <= 1'b0;
        end else if (!apb_alive) begin
            owned_q <= 1'b0;
        end else if (accept) begin
            owned_q <= 1'b1;
        end else if (finish) begin
            owned_q <= 1'b0;
        end
    end

    assign accept = state_q == IDLE && req_seen && ready_q && !ack_q && apb_alive;

    // Take the command from the pclk holding flops
    always_ff @(posedge clk) begin
        if (accept) begin
            cmd_write_q <= apb_write;
            cmd_addr_q  <= apb_addr;
            cmd_wdata_q <= apb_wdata;
        end
    end

    // Decode the address
    assign is_road = cmd_addr_q[11] && cmd_addr_q[1:0] == 2'b00;

    always_comb begin
        is_register    = 1'b1;
        register_value = '0;
        case (cmd_addr_q)
            ADDR_ID:         register_value = BLOCK_ID;
            ADDR_STATUS:     register_value = {27'd0, queue_count, bist_active, clearing};
            ADDR_CHI2_MAX:   register_value = {16'd0, chi2_max_q};
            ADDR_SLOPE_MIN:  register_value = {20'd0, slope_min_q};
            ADDR_SLOPE_MAX:  register_value = {20'd0, slope_max_q};
            ADDR_AGE_LIMIT:  register_value = {26'd0, age_limit_q};
            ADDR_T0_MIN:     register_value = {22'd0, t0_min_q};
            ADDR_T0_MAX:     register_value = {15'd0, t0_outside_q, 6'd0, t0_max_q};
            ADDR_HIT_DROPS:  register_value = hit_drops_q;
            ADDR_CANDIDATES: register_value = candidates_q;
            ADDR_ACCEPTED:   register_value = accepted_q;
            default:         is_register = 1'b0;
        endcase
    end

    // Sequence the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (accept) begin
                        state_q <= EXECUTE;
                    end
                end

                EXECUTE: begin
                    if (is_road) begin
                        state_q <= ROAD_WAIT;
                    end else begin
                        state_q <= IDLE;
                    end
                end

                ROAD_WAIT: begin
                    if (road_grant) begin
                        state_q <= cmd_write_q ? IDLE : ROAD_READ;
                    end
                end

                ROAD_READ: begin
                    state_q <= ROAD_CAPTURE;
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Request the road table from a flop that the reset clears at a clock edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            road_req_q <= 1'b0;
        end else if (state_q == EXECUTE && is_road) begin
            road_req_q <= 1'b1;
        end else if (state_q == ROAD_WAIT && road_grant) begin
            road_req_q <= 1'b0;
        end
    end

    assign finish = (state_q == EXECUTE && !is_road)
                 || (state_q == ROAD_WAIT && road_grant && cmd_write_q)
                 || state_q == ROAD_CAPTURE;

    // Hold the response for the APB slave
    always_ff @(posedge clk) begin
        if (state_q == EXECUTE && !is_road) begin
            rdata_q <= cmd_write_q ? 32'd0 : register_value;
            err_q   <= !is_register;
        end else if (state_q == ROAD_WAIT) begin
            rdata_q <= '0;
            err_q   <= 1'b0;
        end else if (state_q == ROAD_CAPTURE) begin
            rdata_q <= cmd_addr_q[2] ? road_rdata[63:32] : road_rdata[31:0];
        end
    end

    // Write the settings
    assign write_strobe = state_q == EXECUTE && cmd_write_q && !is_road;

    // The t0 window has registers of its own, so that release 1.1's
    // settings registers keep their logic
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t0_min_q <= 10'h200;
            t0_max_q <= 10'h1FF;
            t0_outside_q <= 1'b0;
        end else if (write_strobe) begin
            if (cmd_addr_q == ADDR_T0_MIN) begin
                t0_min_q <= cmd_wdata_q[9:0];
            end
            if (cmd_addr_q == ADDR_T0_MAX) begin
                t0_max_q <= cmd_wdata_q[9:0];
                t0_outside_q <= cmd_wdata_q[16];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chi2_max_q  <= 16'h0400;
            slope_min_q <= 12'h010;
            slope_max_q <= 12'h0C0;
            age_limit_q <= 6'd40;
        end else if (write_strobe) begin
            if (cmd_addr_q == ADDR_CHI2_MAX) begin
                chi2_max_q <= cmd_wdata_q[15:0];
            end
            if (cmd_addr_q == ADDR_SLOPE_MIN) begin
                slope_min_q <= cmd_wdata_q[11:0];
            end
            if (cmd_addr_q == ADDR_SLOPE_MAX) begin
                slope_max_q <= cmd_wdata_q[11:0];
            end
            if (cmd_addr_q == ADDR_AGE_LIMIT) begin
                age_limit_q <= cmd_wdata_q[5:0];
            end
        end
    end

    // Count events
    // A clearing write keeps the events of its own cycle, so none is lost.
    assign drop_count = {2'd0, hit_dropped[0]} + {2'd0, hit_dropped[1]}
                      + {2'd0, hit_dropped[2]} + {2'd0, hit_dropped[3]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_drops_q  <= '0;
            candidates_q <= '0;
            accepted_q   <= '0;
        end else begin
            if (write_strobe && cmd_addr_q == ADDR_HIT_DROPS) begin
                hit_drops_q <= {29'd0, drop_count};
            end else begin
                hit_drops_q <= hit_drops_q + {29'd0, drop_count};
            end

            if (write_strobe && cmd_addr_q == ADDR_CANDIDATES) begin
                candidates_q <= {31'd0, cand_accept};
            end else begin
                candidates_q <= candidates_q + {31'd0, cand_accept};
            end

            if (write_strobe && cmd_addr_q == ADDR_ACCEPTED) begin
                accepted_q <= {31'd0, res_valid && res_accepted};
            end else begin
                accepted_q <= accepted_q + {31'd0, res_valid && res_accepted};
            end
        end
    end

    assign apb_ack    = ack_q;
    assign apb_rdata  = rdata_q;
    assign apb_err    = err_q;
    assign core_ready = ready_q;
    assign chi2_max   = chi2_max_q;
    assign slope_min  = slope_min_q;
    assign slope_max  = slope_max_q;
    assign age_limit  = age_limit_q;
    assign t0_min     = t0_min_q;
    assign t0_max     = t0_max_q;
    assign t0_outside = t0_outside_q;
    assign road_req   = road_req_q;
    assign road_write = cmd_write_q;
    assign road_addr  = cmd_addr_q[10:3];
    assign road_upper = cmd_addr_q[2];
    assign road_wdata = cmd_wdata_q;

endmodule
