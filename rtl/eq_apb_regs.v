// ==========================================================================
// eq_apb_regs.v
// APB4 registers with request/acknowledge core access
// ==========================================================================

module eq_apb_regs (
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,

    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         func_rst_n,

    output wire [3:0]   ch_enable,
    output wire [19:0]  ch_range,
    input  wire [3:0]   ch_busy,
    input  wire [3:0]   err_discard,
    input  wire [3:0]   err_empty,
    input  wire [3:0]   drop,

    output reg  [3:0]   cfg_wake,
    output reg  [3:0]   cfg_req,
    output wire         cfg_write,
    output wire         cfg_mem,
    output wire [7:0]   cfg_addr,
    output wire [63:0]  cfg_wdata,
    input  wire [3:0]   cfg_ack,
    input  wire [255:0] cfg_rdata,

    input  wire         bist_active,
    input  wire         bist_done,
    input  wire         bist_fail_any,
    input  wire [13:0]  bist_flags
);

    // ======================================================================
    // Register map
    // ======================================================================

    // Bits 15:8 count base-layer revisions and bits 7:0 metal revisions of
    // that base: 0x0100 for releases 1.0 to 1.2, 0x0101 for 1.3, 0x0200 for 2.0,
    // 0x0300 for 3.0
    localparam [31:0] ID_VALUE       = 32'h4551_0300;

    localparam [9:0]  WORD_ID        = 10'h000;
    localparam [9:0]  WORD_BIST_FAIL = 10'h00C;
    localparam [9:0]  WORD_COEF_ADDR = 10'h010;
    localparam [9:0]  WORD_COEF_WLO  = 10'h011;
    localparam [9:0]  WORD_COEF_WHI  = 10'h012;
    localparam [9:0]  WORD_COEF_CMD  = 10'h013;
    localparam [9:0]  WORD_COEF_RLO  = 10'h014;
    localparam [9:0]  WORD_COEF_RHI  = 10'h015;

    localparam [4:0]  INDEX_CTRL      = 5'd1;
    localparam [4:0]  INDEX_STATUS    = 5'd2;
    localparam [4:0]  INDEX_ERROR     = 5'd3;
    localparam [4:0]  INDEX_BIST_FAIL = 5'd12;
    localparam [4:0]  INDEX_COEF_CMD  = 5'd19;

    // ======================================================================
    // APB domain
    // ======================================================================

    localparam [1:0] APB_IDLE = 2'd0;
    localparam [1:0] APB_WAIT = 2'd1;
    localparam [1:0] APB_REQ  = 2'd2;

    reg  [1:0]  apb_state;
    reg         req;
    reg  [1:0]  settle_count;

    reg  [7:0]  coef_addr;
    reg         coef_mem;
    reg  [1:0]  coef_channel;
    reg  [31:0] coef_wlo;
    reg  [31:0] coef_whi;
    reg  [31:0] coef_rlo;
    reg  [31:0] coef_rhi;

    // Held request. These flops have no reset, so the core can still finish
    // an access that an APB reset abandoned.
    reg         hold_write;
    reg  [4:0]  hold_index;
    reg  [7:0]  hold_wdata;
    reg         hold_strb0;
    reg  [7:0]  hold_coef_addr;
    reg         hold_coef_mem;
    reg  [1:0]  hold_coef_channel;
    reg  [63:0] hold_coef_data;

    wire        ack_sync;
    wire        busy_sync;
    wire        active_sync;

    // core answer
    reg         core_ack;
    reg         core_busy;
    reg         core_armed;
    reg         resp_error;
    reg  [63:0] resp_data;

    // address decode
    wire [9:0] word        = apb_paddr[11:2];
    wire       hit_id      = word == WORD_ID;
    wire       hit_addr    = word == WORD_COEF_ADDR;
    wire       hit_wlo     = word == WORD_COEF_WLO;
    wire       hit_whi     = word == WORD_COEF_WHI;
    wire       hit_rlo     = word == WORD_COEF_RLO;
    wire       hit_rhi     = word == WORD_COEF_RHI;
    wire       hit_local   = hit_id | hit_addr | hit_wlo | hit_whi | hit_rlo | hit_rhi;
    wire       hit_core    = (word != WORD_ID && word <= WORD_BIST_FAIL) || word == WORD_COEF_CMD;
    wire       unused_byte = &{1'b0, apb_paddr[1:0]};

    reg  [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        if (hit_id)
            local_rdata = ID_VALUE;
        if (hit_addr)
            local_rdata = {18'd0, coef_channel, 3'd0, coef_mem, coef_addr};
        if (hit_wlo)
            local_rdata = coef_wlo;
        if (hit_whi)
            local_rdata = coef_whi;
        if (hit_rlo)
            local_rdata = coef_rlo;
        if (hit_rhi)
            local_rdata = coef_rhi;
    end

    // transfer control
    wire start      = apb_psel & ~apb_pready & (apb_state == APB_IDLE);
    wire local_done = start & ~hit_core;
    wire settled    = settle_count == 2'd3;
    wire core_free  = active_sync & ~ack_sync & ~busy_sync;
    wire want_core  = settled & ((start & hit_core) | (apb_state == APB_WAIT));
    wire launch     = want_core & core_free;
    wire refuse     = want_core & ~active_sync;
    wire answered   = (apb_state == APB_REQ) & ack_sync;
    wire lost       = (apb_state == APB_REQ) & ~ack_sync & ~active_sync;
    wire local_write = apb_psel & apb_penable & apb_pready & apb_pwrite & hit_local;

    wire coef_read_done = answered & ~resp_error & hold_write & (hold_index == INDEX_COEF_CMD) &
                          ~(hold_wdata[0] & hold_strb0);

    // Hold every core access for three cycles after an APB reset. The
    // synchronized flags restart at 0, and a request the core caught just
    // before the reset needs that long to show on busy_sync.
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n)
            settle_count <= 2'd0;
        else if (settle_count != 2'd3)
            settle_count <= settle_count + 2'd1;
    end

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state <= APB_IDLE;
            req       <= 1'b0;
        end else begin
            if (launch) begin
                apb_state <= APB_REQ;
                req       <= 1'b1;
            end else if (refuse) begin
                apb_state <= APB_IDLE;
            end else if (start & hit_core) begin
                apb_state <= APB_WAIT;
            end else if (answered | lost) begin
                apb_state <= APB_IDLE;
                req       <= 1'b0;
            end
        end
    end

    always @(posedge apb_clk) begin
        if (launch) begin
            hold_write        <= apb_pwrite;
            hold_index        <= apb_paddr[6:2];
            hold_wdata        <= apb_pwdata[7:0];
            hold_strb0        <= apb_pstrb[0];
            hold_coef_addr    <= coef_addr;
            hold_coef_mem     <= coef_mem;
            hold_coef_channel <= coef_channel;
            hold_coef_data    <= {coef_whi, coef_wlo};
        end
    end

    // response
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else if (local_done) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= ~hit_local;
            apb_prdata  <= apb_pwrite ? 32'd0 : local_rdata;
        end else if (refuse | lost) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
        end else if (answered) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= resp_error;
            apb_prdata  <= (hold_write | resp_error) ? 32'd0 : resp_data[31:0];
        end else begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end
    end

    // coefficient address and data
    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            coef_addr    <= 8'd0;
            coef_mem     <= 1'b0;
            coef_channel <= 2'd0;
            coef_wlo     <= 32'd0;
            coef_whi     <= 32'd0;
        end else if (local_write) begin
            if (hit_addr && apb_pstrb[0])
                coef_addr <= apb_pwdata[7:0];
            if (hit_addr && apb_pstrb[1]) begin
                coef_mem     <= apb_pwdata[8];
                coef_channel <= apb_pwdata[13:12];
            end
            if (hit_wlo)
                coef_wlo <= merge_bytes(coef_wlo, apb_pwdata, apb_pstrb);
            if (hit_whi)
                coef_whi <= merge_bytes(coef_whi, apb_pwdata, apb_pstrb);
        end
    end

    always @(posedge apb_clk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            coef_rlo <= 32'd0;
            coef_rhi <= 32'd0;
        end else if (coef_read_done) begin
            coef_rlo <= resp_data[31:0];
            coef_rhi <= resp_data[63:32];
        end
    end

    function [31:0] merge_bytes;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer      i;
        begin
            for (i = 0; i < 4; i = i + 1)
                merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
        end
    endfunction

    // core to APB synchronizers
    eq_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    eq_sync #(.RESET_VALUE(1'b0)) u_busy_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_busy),
        .q     (busy_sync)
    );

    eq_sync #(.RESET_VALUE(1'b0)) u_active_sync (
        .clk   (apb_clk),
        .rst_n (apb_rst_n),
        .d     (core_armed),
        .q     (active_sync)
    );

    // ======================================================================
    // Core handshake
    // ======================================================================

    localparam [2:0] CORE_IDLE    = 3'd0;
    localparam [2:0] CORE_WAKE    = 3'd1;
    localparam [2:0] CORE_CFG     = 3'd2;
    localparam [2:0] CORE_RELEASE = 3'd3;
    localparam [2:0] CORE_ACK     = 3'd4;

    // cfg_req follows the partition's registered wake by four cycles
    localparam [2:0] WAKE_CYCLES  = 3'd4;

    wire        req_sync;
    reg  [2:0]  core_state;
    reg  [2:0]  wake_count;
    reg         cfg_select;

    // Reset to 1 so that only a low level seen after the reset arms the core
    // side. A request pending at the reset is then never carried out.
    eq_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // decode of the held request
    wire [3:0] channel_bit  = 4'b0001 << hold_coef_channel;
    wire       target_ctrl  = hold_index == INDEX_CTRL;
    wire       target_stat  = hold_index == INDEX_STATUS;
    wire       target_error = hold_index == INDEX_ERROR;
    wire       target_range = hold_index[4:2] == 3'b001;
    wire       target_drops = hold_index[4:2] == 3'b010;
    wire       target_flags = hold_index == INDEX_BIST_FAIL;
    wire       target_coef  = hold_index == INDEX_COEF_CMD;
    wire [3:0] target_lane  = 4'b0001 << hold_index[1:0];

    wire       bist_allowed = ~hold_write & (target_stat | target_flags);
    wire       bist_refused = bist_active & ~bist_allowed;
    wire       coef_command = hold_write & target_coef;
    wire       channel_free = ~|(channel_bit & (ch_enable | ch_busy));

    wire       take         = (core_state == CORE_IDLE) & core_armed & req_sync;
    wire       take_reg     = take & ~bist_refused & ~coef_command;
    wire       take_coef    = take & ~bist_refused & coef_command & channel_free;
    wire       take_error   = take & (bist_refused | (coef_command & ~channel_free));
    wire       reg_write    = take_reg & hold_write & hold_strb0;
    wire       reg_read     = take_reg & ~hold_write;

    wire       cfg_answer   = |(channel_bit & cfg_ack);
    wire [63:0] cfg_word    = cfg_rdata[64*hold_coef_channel +: 64];
    wire       cfg_waiting  = (core_state == CORE_WAKE) | ((core_state == CORE_CFG) & ~cfg_answer);
    wire       cfg_abort    = bist_active & cfg_waiting;

    reg  [31:0] read_data;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            core_ack   <= 1'b0;
            core_busy  <= 1'b0;
            core_armed <= 1'b0;
            resp_error <= 1'b0;
            wake_count <= 3'd0;
            cfg_wake   <= 4'd0;
            cfg_req    <= 4'd0;
            cfg_select <= 1'b0;
        end else begin
            if (core_state == CORE_IDLE && !req_sync)
                core_armed <= 1'b1;

            if (take_reg | take_error) begin
                core_state <= CORE_ACK;
                core_ack   <= 1'b1;
                core_busy  <= 1'b1;
                resp_error <= take_error;
            end else if (take_coef) begin
                core_state <= CORE_WAKE;
                core_busy  <= 1'b1;
                wake_count <= 3'd0;
                cfg_wake   <= channel_bit;
                cfg_select <= 1'b1;
            end else if (cfg_abort) begin
                core_state <= CORE_ACK;
                core_ack   <= 1'b1;
                resp_error <= 1'b1;
                cfg_wake   <= 4'd0;
                cfg_req    <= 4'd0;
                cfg_select <= 1'b0;
            end else begin
                case (core_state)
                    CORE_WAKE: begin
                        wake_count <= wake_count + 3'd1;
                        if (wake_count == WAKE_CYCLES) begin
                            core_state <= CORE_CFG;
                            cfg_req    <= channel_bit;
                        end
                    end
                    CORE_CFG: begin
                        if (cfg_answer) begin
                            core_state <= CORE_RELEASE;
                            cfg_req    <= 4'd0;
                        end
                    end
                    CORE_RELEASE: begin
                        if (!cfg_answer) begin
                            core_state <= CORE_ACK;
                            core_ack   <= 1'b1;
                            resp_error <= 1'b0;
                            cfg_wake   <= 4'd0;
                            cfg_select <= 1'b0;
                        end
                    end
                    CORE_ACK: begin
                        if (!req_sync) begin
                            core_state <= CORE_IDLE;
                            core_ack   <= 1'b0;
                            core_busy  <= 1'b0;
                        end
                    end
                    default: begin
                        core_state <= CORE_IDLE;
                    end
                endcase
            end
        end
    end

    // cfg_req holds the channel bit exactly while the access waits in
    // CORE_CFG, and a register read is taken only in CORE_IDLE, so the
    // source of the capture is known from flops and cfg_ack only enables it.
    wire cfg_capture = |(cfg_req & cfg_ack);
    wire cfg_pending = |cfg_req;

    always @(posedge core_clk) begin
        if (take | cfg_capture)
            resp_data <= cfg_pending ? cfg_word : {32'd0, read_data};
    end

    // Shared command bus. It is gated to 0 between accesses because the held
    // flops behind it have no reset.
    assign cfg_write = cfg_select & hold_wdata[0] & hold_strb0;
    assign cfg_mem   = cfg_select & hold_coef_mem;
    assign cfg_addr  = {8{cfg_select}} & hold_coef_addr;
    assign cfg_wdata = {64{cfg_select}} & hold_coef_data;

    // ======================================================================
    // Core registers
    // ======================================================================

    reg  [3:0]  ctrl_enable;
    reg  [4:0]  range_code [0:3];
    reg  [7:0]  error_bits;
    reg  [15:0] drop_count [0:3];
    reg         bist_active_last;
    reg         result_done;
    reg         result_fail;

    assign ch_enable = ctrl_enable;
    assign ch_range  = {range_code[3], range_code[2], range_code[1], range_code[0]};

    always @(*) begin
        read_data = 32'd0;
        if (reg_read) begin
            if (target_ctrl)
                read_data = {28'd0, ctrl_enable};
            if (target_stat)
                read_data = {22'd0, result_fail, result_done, 4'd0, ch_busy};
            if (target_error)
                read_data = {24'd0, error_bits};
            if (target_range)
                read_data = {27'd0, range_code[hold_index[1:0]]};
            if (target_drops)
                read_data = {16'd0, drop_count[hold_index[1:0]]};
            if (target_flags)
                read_data = {18'd0, bist_flags};
        end
    end

    // CTRL and ERROR
    always @(posedge core_clk or negedge func_rst_n) begin
        if (!func_rst_n) begin
            ctrl_enable <= 4'd0;
            error_bits  <= 8'd0;
        end else begin
            if (reg_write && target_ctrl)
                ctrl_enable <= hold_wdata[3:0];
            if (reg_write && target_error)
                error_bits <= (error_bits & ~hold_wdata[7:0]) | {err_empty, err_discard};
            else
                error_bits <= error_bits | {err_empty, err_discard};
        end
    end

    // RANGEn and DROPSn
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            wire lane_selected = target_lane[c];

            always @(posedge core_clk or negedge func_rst_n) begin
                if (!func_rst_n)
                    range_code[c] <= 5'd0;
                else if (reg_write && target_range && lane_selected)
                    range_code[c] <= hold_wdata[4:0];
            end

            always @(posedge core_clk or negedge func_rst_n) begin
                if (!func_rst_n)
                    drop_count[c] <= 16'd0;
                else if (reg_read && target_drops && lane_selected)
                    drop_count[c] <= {15'd0, drop[c]};
                else if (drop[c] && drop_count[c] != 16'hFFFF)
                    drop_count[c] <= drop_count[c] + 16'd1;
            end
        end
    endgenerate

    // The BIST controller drops mbist_done with its request, so STATUS keeps
    // its own copy of the result until the next run starts.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_active_last <= 1'b0;
            result_done      <= 1'b0;
            result_fail      <= 1'b0;
        end else begin
            bist_active_last <= bist_active;
            if (bist_active && !bist_active_last) begin
                result_done <= 1'b0;
                result_fail <= 1'b0;
            end else if (bist_done) begin
                result_done <= 1'b1;
                result_fail <= bist_fail_any;
            end
        end
    end

endmodule
