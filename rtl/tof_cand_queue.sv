// Candidate queue

module tof_cand_queue (
    input  logic                  clk,
    input  logic                  rst_n,

    // entry taken at acceptance
    input  logic                  alloc,
    input  logic [3:0]            alloc_tag,
    input  logic [5:0]            alloc_road,

    // selected hits, in acceptance order
    input  logic                  push,
    input  logic [3:0][1:0]       push_count,
    input  logic [3:0][2:0][10:0] push_time,

    // oldest entry
    input  logic                  pop,
    output logic                  head_valid,
    output logic                  head_ready,
    output logic [3:0]            head_tag,
    output logic [5:0]            head_road,
    output logic [3:0][1:0]       head_count,
    output logic [3:0][2:0][10:0] head_time,

    // entry after the oldest
    output logic                  next_valid,
    output logic [5:0]            next_road,

    output logic [2:0]            count
);

    logic [3:0]                  valid_q;
    logic [3:0]                  ready_q;
    logic [1:0]                  tail_q;
    logic [1:0]                  push_ptr_q;
    logic [1:0]                  head_q;
    logic [2:0]                  count_q;

    logic [3:0][3:0]             tag_q;
    logic [3:0][5:0]             road_q;
    logic [3:0][3:0][1:0]        count_list_q;
    logic [3:0][3:0][2:0][10:0]  time_q;

    // Move the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
            ready_q <= '0;
            tail_q <= '0;
            push_ptr_q <= '0;
            head_q <= '0;
            count_q <= '0;
        end else begin
            if (alloc) begin
                valid_q[tail_q] <= 1'b1;
                ready_q[tail_q] <= 1'b0;
                tail_q <= tail_q + 2'd1;
            end
            if (push) begin
                ready_q[push_ptr_q] <= 1'b1;
                push_ptr_q <= push_ptr_q + 2'd1;
            end
            if (pop) begin
                valid_q[head_q] <= 1'b0;
                ready_q[head_q] <= 1'b0;
                head_q <= head_q + 2'd1;
            end
            count_q <= count_q + {2'd0, alloc} - {2'd0, pop};
        end
    end

    // Store the entries
    always_ff @(posedge clk) begin
        if (alloc) begin
            tag_q[tail_q] <= alloc_tag;
            road_q[tail_q] <= alloc_road;
        end
        if (push) begin
            count_list_q[push_ptr_q] <= push_count;
            time_q[push_ptr_q] <= push_time;
        end
    end

    assign head_valid = valid_q[head_q];
    assign head_ready = valid_q[head_q] & ready_q[head_q];
    assign head_tag = tag_q[head_q];
    assign head_road = road_q[head_q];
    assign head_count = count_list_q[head_q];
    assign head_time = time_q[head_q];
    assign next_valid = valid_q[head_q + 2'd1];
    assign next_road = road_q[head_q + 2'd1];
    assign count = count_q;

    // Check that the queue is never overfilled and pops only complete entries
    assert property (@(posedge clk) disable iff (!rst_n) !(alloc && count_q == 3'd4));
    assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_ready));

endmodule
