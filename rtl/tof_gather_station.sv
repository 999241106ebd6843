// Gather hit check and selection of one station

module tof_gather_station (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [13:0]      cycle_count,
    input  logic [5:0]       age_limit,

    // port A write of this cycle
    input  logic             hit_wr_en,
    input  logic [8:0]       hit_wr_addr,
    input  logic [31:0]      hit_wr_data,

    // window read at the macro pins
    input  logic             pin_read,
    input  logic [8:0]       pin_addr,

    // read data of the window read
    input  logic [31:0]      st_rdata,
    input  logic             data_read,
    input  logic [3:0]       data_tag,
    input  logic [1:0]       data_offset,
    input  logic [7:0]       data_min_age,

    // selection
    input  logic             check_active,
    input  logic             check_first,
    output logic [1:0]       list_count,
    output logic [2:0][10:0] list_time
);

    logic             out_forward_q;
    logic             out_valid_q;
    logic [3:0]       out_tag_q;
    logic [9:0]       out_fine_q;

    logic             data_forward_q;
    logic             data_valid_q;
    logic [3:0]       data_tag_q;
    logic [9:0]       data_fine_q;

    logic             check_hit_q;
    logic [10:0]      check_time_q;

    logic [1:0]       list_count_q;
    logic [2:0][10:0] list_time_q;

    // Forward a write to the word under read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_forward_q <= 1'b0;
            data_forward_q <= 1'b0;
        end else begin
            out_forward_q <= pin_read && hit_wr_en && (hit_wr_addr == pin_addr);
            data_forward_q <= out_forward_q;
        end
    end

    always_ff @(posedge clk) begin
        out_valid_q <= hit_wr_data[31];
        out_tag_q <= hit_wr_data[16:13];
        out_fine_q <= hit_wr_data[9:0];
        data_valid_q <= out_valid_q;
        data_tag_q <= out_tag_q;
        data_fine_q <= out_fine_q;
    end

    // Test valid, tag and age
    logic        word_valid;
    logic [3:0]  word_tag;
    logic [9:0]  word_fine;
    logic [13:0] age;
    logic        young;
    logic        written_in_time;
    logic        hit;

    assign word_valid = data_forward_q ? data_valid_q : st_rdata[31];
    assign word_tag = data_forward_q ? data_tag_q : st_rdata[16:13];
    assign word_fine = data_forward_q ? data_fine_q : st_rdata[9:0];

    // Take the age at the read cycle, two cycles before the data
    assign age = cycle_count - 14'd2 - st_rdata[30:17];
    assign young = data_forward_q || (age <= {8'd0, age_limit});

    // Reject words of later crossings with the same tag
    assign written_in_time = data_forward_q ? (data_min_age == 8'd0) : (age >= {6'd0, data_min_age});
    assign hit = data_read && word_valid && (word_tag == data_tag) && young && written_in_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_hit_q <= 1'b0;
        end else begin
            check_hit_q <= hit;
        end
    end

    always_ff @(posedge clk) begin
        check_time_q <= {data_offset, 8'd0} + {1'b0, word_fine};
    end

    // Insert the hit among the earliest three
    logic [1:0]       base_count;
    logic [2:0]       stay;
    logic [2:0]       lead;
    logic [2:0][10:0] below;

    assign base_count = check_first ? 2'd0 : list_count_q;

    // Keep earlier and equal times in place, so an earlier read wins a tie
    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            stay[slot] = (2'(slot) < base_count) && (list_time_q[slot] <= check_time_q);
        end
    end

    assign lead = {stay[1:0], 1'b1};
    assign below = {list_time_q[1], list_time_q[0], check_time_q};

    always_comb begin
        list_count = base_count;
        list_time = list_time_q;
        if (check_hit_q) begin
            if (base_count != 2'd3) begin
                list_count = base_count + 2'd1;
            end
            for (int slot = 0; slot < 3; slot++) begin
                if (!stay[slot]) begin
                    list_time[slot] = lead[slot] ? check_time_q : below[slot];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_count_q <= '0;
        end else if (check_active) begin
            list_count_q <= list_count;
        end
    end

    always_ff @(posedge clk) begin
        if (check_active) begin
            list_time_q <= list_time;
        end
    end

endmodule
