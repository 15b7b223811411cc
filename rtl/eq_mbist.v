// ==========================================================================
// eq_mbist.v
// March SS memory BIST controller for all 14 memories
// ==========================================================================

module eq_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mbist_request,

    output reg         func_hold,
    output wire        hold_entry,
    output reg         bist_wake,
    output wire        bist_active,

    output reg         bist_mode,
    output reg         bist_men,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [7:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_clear,
    input  wire [13:0] bist_fail_in,

    output reg         mbist_done,
    output reg         mbist_fail,
    output reg  [13:0] bist_flags
);

    // ======================================================================
    // Sequence
    // ======================================================================

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_ENTRY  = 3'd1;
    localparam [2:0] STATE_MARCH  = 3'd2;
    localparam [2:0] STATE_SETTLE = 3'd3;
    localparam [2:0] STATE_DONE   = 3'd4;
    localparam [2:0] STATE_EXIT   = 3'd5;

    // The wrappers register the BIST bus on each partition's gated clock, so
    // bist_mode waits four cycles for the clocks that bist_wake starts.
    localparam [3:0] MODE_ON      = 4'd4;
    localparam [3:0] MARCH_START  = 4'd5;

    // A read's fail flag is set four cycles after the read leaves here. The
    // flags are latched one cycle after that, to leave a cycle of margin.
    localparam [3:0] FLAG_LATCH   = 4'd5;
    localparam [3:0] MODE_OFF     = 4'd6;
    localparam [3:0] SETTLE_END   = 4'd7;

    // exit, from the fall of the request
    localparam [3:0] EXIT_MODE    = 4'd1;
    localparam [3:0] EXIT_WAKE    = 4'd3;
    localparam [3:0] EXIT_HOLD    = 4'd5;

    reg  [2:0] state;
    reg  [3:0] timer;

    reg  [2:0] element;
    reg  [2:0] operation;
    reg  [7:0] address;

    assign bist_active = mbist_request | func_hold;

    // func_hold rises on the next edge
    assign hold_entry = (state == STATE_IDLE) & mbist_request;

    // ======================================================================
    // March SS elements
    // ======================================================================
    // 0  up    w0
    // 1  up    r0 r0 w0 r0 w1
    // 2  up    r1 r1 w1 r1 w0
    // 3  down  r0 r0 w0 r0 w1
    // 4  down  r1 r1 w1 r1 w0
    // 5  up    r0

    wire background      = (element == 3'd2) | (element == 3'd4);
    wire descending      = (element == 3'd3) | (element == 3'd4);
    wire next_descending = (element == 3'd2) | (element == 3'd3);
    wire single_step     = (element == 3'd0) | (element == 3'd5);
    wire last_operation  = single_step | (operation == 3'd4);
    wire last_address    = descending ? (address == 8'h00) : (address == 8'hFF);
    wire last_element    = element == 3'd5;
    wire step_write      = (element == 3'd0) | (operation == 3'd2) | (operation == 3'd4);
    wire step_data       = (operation == 3'd4) ? ~background : background;

    wire leaving = ~mbist_request &
                   ((state == STATE_ENTRY) | (state == STATE_MARCH) |
                    (state == STATE_SETTLE) | (state == STATE_DONE));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            timer      <= 4'd0;
            element    <= 3'd0;
            operation  <= 3'd0;
            address    <= 8'd0;
            func_hold  <= 1'b0;
            bist_wake  <= 1'b0;
            bist_mode  <= 1'b0;
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_addr  <= 8'd0;
            bist_data  <= 1'b0;
            bist_clear <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            bist_flags <= 14'd0;
        end else begin
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_clear <= 1'b0;
            timer      <= timer + 4'd1;

            if (leaving) begin
                state      <= STATE_EXIT;
                timer      <= 4'd0;
                mbist_done <= 1'b0;
                mbist_fail <= 1'b0;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        timer <= 4'd0;
                        if (mbist_request) begin
                            state      <= STATE_ENTRY;
                            func_hold  <= 1'b1;
                            bist_wake  <= 1'b1;
                            bist_flags <= 14'd0;
                        end
                    end

                    STATE_ENTRY: begin
                        if (timer == MODE_ON) begin
                            bist_mode  <= 1'b1;
                            bist_clear <= 1'b1;
                        end
                        if (timer == MARCH_START) begin
                            state     <= STATE_MARCH;
                            element   <= 3'd0;
                            operation <= 3'd0;
                            address   <= 8'd0;
                        end
                    end

                    STATE_MARCH: begin
                        bist_men  <= 1'b1;
                        bist_wen  <= step_write;
                        bist_ren  <= ~step_write;
                        bist_addr <= address;
                        bist_data <= step_data;

                        if (!last_operation) begin
                            operation <= operation + 3'd1;
                        end else begin
                            operation <= 3'd0;
                            if (!last_address)
                                address <= descending ? address - 8'd1 : address + 8'd1;
                            else if (!last_element) begin
                                element <= element + 3'd1;
                                address <= next_descending ? 8'hFF : 8'h00;
                            end else begin
                                state <= STATE_SETTLE;
                                timer <= 4'd0;
                            end
                        end
                    end

                    STATE_SETTLE: begin
                        if (timer == FLAG_LATCH) begin
                            bist_flags <= bist_fail_in;
                            mbist_done <= 1'b1;
                            mbist_fail <= |bist_fail_in;
                        end
                        if (timer == MODE_OFF)
                            bist_mode <= 1'b0;
                        if (timer == SETTLE_END)
                            state <= STATE_DONE;
                    end

                    STATE_DONE: begin
                        timer <= 4'd0;
                    end

                    STATE_EXIT: begin
                        if (timer == EXIT_MODE)
                            bist_mode <= 1'b0;
                        if (timer == EXIT_WAKE)
                            bist_wake <= 1'b0;
                        if (timer == EXIT_HOLD) begin
                            func_hold <= 1'b0;
                            state     <= STATE_IDLE;
                        end
                    end

                    default: begin
                        state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

endmodule
