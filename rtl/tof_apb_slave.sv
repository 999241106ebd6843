// APB slave

module tof_apb_slave (
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        core_rst_n,

    // APB3
    input  logic        psel,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // handshake with the core
    output logic        core_req,
    output logic        core_link,
    output logic        core_write,
    output logic [11:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    input  logic        core_err,
    input  logic        core_ready
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT_FREE,
        WAIT_ACK,
        RESPOND
    } state_t;

    state_t      state_q;
    logic        req_q;
    logic        req_rst_n;
    logic        link_q;
    logic        pready_q;
    logic        pslverr_q;
    logic [31:0] prdata_q;
    logic        write_hold_q;
    logic [11:0] addr_hold_q;
    logic [31:0] wdata_hold_q;
    logic        ack_seen;
    logic        ready_seen;

    // Synchronize the core's acknowledge and ready status
    // The acknowledge leaves reset as 1 so that no request is raised
    // before a low acknowledge has really been seen after presetn.
    tof_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (core_ack),
        .q     (ack_seen)
    );

    tof_sync #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (core_ready),
        .q     (ready_seen)
    );

    // Hold the transfer for the core
    // A transfer is taken on psel alone, in its setup or access phase, so
    // one that was already under way when presetn was released is served.
    // These flops have no reset so that a presetn pulse cannot change a
    // command that the core has already taken.
    always_ff @(posedge pclk) begin
        if (state_q == IDLE && psel) begin
            write_hold_q <= pwrite;
            addr_hold_q  <= paddr;
            wdata_hold_q <= pwdata;
        end
    end

    // Withdraw the request at once when either domain is reset
    // Only the core reads the request and the link flag, so clearing them
    // between pclk edges upsets no flop of this domain.
    assign req_rst_n = prst_n && core_rst_n;

    always_ff @(posedge pclk or negedge req_rst_n) begin
        if (!req_rst_n) begin
            req_q <= 1'b0;
        end else if (state_q == IDLE && psel && ready_seen && !ack_seen) begin
            req_q <= 1'b1;
        end else if (state_q == WAIT_FREE && ready_seen && !ack_seen) begin
            req_q <= 1'b1;
        end else if (state_q == WAIT_ACK && (ack_seen || !ready_seen)) begin
            req_q <= 1'b0;
        end
    end

    // Tell the core that its ready status has been seen low since its reset
    // The core raises ready only then, so a request raised on the copy of
    // ready from before the reset is never taken.
    always_ff @(posedge pclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_q <= 1'b0;
        end else if (!ready_seen) begin
            link_q <= 1'b1;
        end
    end

    // Run the transfer
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            state_q   <= IDLE;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (psel) begin
                        if (!ready_seen) begin
                            pready_q  <= 1'b1;
                            pslverr_q <= 1'b1;
                            prdata_q  <= '0;
                            state_q   <= RESPOND;
                        end else if (ack_seen) begin
                            state_q <= WAIT_FREE;
                        end else begin
                            state_q <= WAIT_ACK;
                        end
                    end
                end

                WAIT_FREE: begin
                    if (!ready_seen) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= '0;
                        state_q   <= RESPOND;
                    end else if (!ack_seen) begin
                        state_q <= WAIT_ACK;
                    end
                end

                WAIT_ACK: begin
                    if (ack_seen) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= core_err;
                        prdata_q  <= core_rdata;
                        state_q   <= RESPOND;
                    end else if (!ready_seen) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= '0;
                        state_q   <= RESPOND;
                    end
                end

                default: begin
                    pready_q  <= 1'b0;
                    pslverr_q <= 1'b0;
                    state_q   <= IDLE;
                end
            endcase
        end
    end

    assign prdata     = prdata_q;
    assign pready     = pready_q;
    assign pslverr    = pslverr_q;
    assign core_req   = req_q;
    assign core_link  = link_q;
    assign core_write = write_hold_q;
    assign core_addr  = addr_hold_q;
    assign core_wdata = wdata_hold_q;

endmodule
