// ==========================================================================
// eq_scheduler.v
// Input stream steering to the four channel partitions
// ==========================================================================

module eq_scheduler (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         func_entry,

    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tdest,
    input  wire [13:0]  s_axis_tuser,

    input  wire [3:0]   ch_enable,
    input  wire [19:0]  ch_range,

    output wire [3:0]   seg_valid,
    input  wire [3:0]   seg_ready,
    output wire [255:0] seg_data,
    output wire [3:0]   seg_first,
    output wire [3:0]   seg_last,
    output wire [11:0]  seg_phase,
    output wire [23:0]  seg_discard,
    output wire [23:0]  seg_set,
    output wire [19:0]  seg_range,

    output wire [3:0]   wake,
    output wire [3:0]   held,

    output reg  [3:0]   err_discard,
    output reg  [3:0]   err_empty,
    output reg  [3:0]   drop
);

    // ----------------------------------------------------------------------
    // Input register
    // ----------------------------------------------------------------------
    reg        input_valid;
    reg [63:0] input_data;
    reg        input_last;
    reg [1:0]  input_dest;
    reg [13:0] input_user;
    reg        input_enable;
    reg [4:0]  input_range;

    reg  input_ready;
    wire input_ready_next;
    wire dispatch;

    // s_axis_tready comes from a flop. Its input is the ready term of the
    // input register's next state, so it equals the term of the present
    // state on every cycle. Its reset to 0 holds the port low until the
    // first edge after reset, as the active flop did.
    assign s_axis_tready = input_ready;

    wire accept = s_axis_tvalid & input_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_ready <= 1'b0;
        end else begin
            input_ready <= input_ready_next & ~func_entry;
            if (accept) begin
                input_valid <= 1'b1;
            end else if (dispatch) begin
                input_valid <= 1'b0;
            end
        end
    end

    // Enable and range are taken at acceptance, not at dispatch, so that a
    // CTRL or RANGEn write while the beat waits here cannot reach it.
    always @(posedge clk) begin
        if (accept) begin
            input_data   <= s_axis_tdata;
            input_last   <= s_axis_tlast;
            input_dest   <= s_axis_tdest;
            input_user   <= s_axis_tuser;
            input_enable <= ch_enable[s_axis_tdest];
            input_range  <= ch_range[5*s_axis_tdest +: 5];
        end
    end

    // ----------------------------------------------------------------------
    // Segment state per channel
    // ----------------------------------------------------------------------
    reg [3:0] open;
    reg [3:0] dropping;
    reg [2:0] beat_count [0:3];
    reg [2:0] empty_limit[0:3];
    reg [1:0] credit     [0:3];

    // A beat of a dropped segment leaves without a credit
    wire input_first   = ~open[input_dest];
    wire input_dropped = input_first ? ~input_enable : dropping[input_dest];
    wire credit_held   = (credit[input_dest] != 2'd0);
    wire forward       = input_valid & ~input_dropped & credit_held;

    assign dispatch = input_valid & (input_dropped | credit_held);

    // Discard count raised to 16, 20, 24, 28 or 32
    wire [4:0] user_discard   = input_user[7:3];
    wire [5:0] raised_discard = (user_discard <= 5'd16) ? 6'd16 : (({1'b0, user_discard} + 6'd3) & 6'b111100);
    wire       discard_raised = (raised_discard != {1'b0, user_discard});

    // Empty segment when 8 * beats <= D', that is beats <= D' / 8
    wire [2:0] segment_limit = input_first ? raised_discard[5:3] : empty_limit[input_dest];
    wire [2:0] beats_so_far  = input_first ? 3'd0 : beat_count[input_dest];
    wire [2:0] beats_now     = (beats_so_far == 3'd7) ? 3'd7 : beats_so_far + 3'd1;
    wire       segment_empty = (beats_now <= segment_limit);

    wire [3:0] credit_return;

    // A beat for channel c would leave next cycle, once accepted (enable
    // from ch_enable) or still held (enable from input_enable)
    wire [3:0] lane_leaves_new;
    wire [3:0] lane_leaves_held;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_state
            wire here = dispatch & (input_dest == c);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    open[c]        <= 1'b0;
                    dropping[c]    <= 1'b0;
                    beat_count[c]  <= 3'd0;
                    empty_limit[c] <= 3'd0;
                    err_discard[c] <= 1'b0;
                    err_empty[c]   <= 1'b0;
                    drop[c]        <= 1'b0;
                end else begin
                    err_discard[c] <= here & input_first & ~input_dropped & discard_raised;
                    err_empty[c]   <= here & input_last & ~input_dropped & segment_empty;
                    drop[c]        <= here & input_first & input_dropped;
                    if (here) begin
                        open[c]       <= ~input_last;
                        beat_count[c] <= beats_now;
                        if (input_first) begin
                            dropping[c]    <= input_dropped;
                            empty_limit[c] <= raised_discard[5:3];
                        end
                    end
                end
            end

            // Credits for the transit and channel registers
            wire [1:0] credit_next = credit[c] - {1'b0, forward & (input_dest == c)} + {1'b0, credit_return[c]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    credit[c] <= 2'd2;
                end else begin
                    credit[c] <= credit_next;
                end
            end

            wire open_next     = here ? ~input_last : open[c];
            wire dropping_next = (here & input_first) ? input_dropped : dropping[c];
            wire credit_next_held = (credit_next != 2'd0);

            assign lane_leaves_new[c]  = (open_next ? dropping_next : ~ch_enable[c]) | credit_next_held;
            assign lane_leaves_held[c] = (open_next ? dropping_next : ~input_enable) | credit_next_held;
        end
    endgenerate

    // Ready of the next cycle. A beat accepted now is held next cycle and
    // leaves with its own channel's term. Otherwise the held beat, if it
    // stays, decides.
    wire input_stays      = input_valid & ~dispatch;
    assign input_ready_next = accept ? lane_leaves_new[s_axis_tdest]
                                     : (~input_stays | lane_leaves_held[input_dest]);

    // ----------------------------------------------------------------------
    // Transit and channel registers
    // ----------------------------------------------------------------------
    // The transit stage breaks the west-to-east run to channels 2 and 3
    // (up to 3 mm). Channels 0 and 1 carry it too, so every channel has
    // the same latency.
    wire [3:0] handover = seg_valid & seg_ready;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            reg        transit_valid;
            reg [63:0] transit_data;
            reg        transit_first;
            reg        transit_last;
            reg [19:0] transit_fields;

            reg        channel_valid;
            reg [63:0] channel_data;
            reg        channel_first;
            reg        channel_last;
            reg [19:0] channel_fields;

            reg [2:0]  wake_count;
            reg [1:0]  return_pipe;

            wire load_transit = forward & (input_dest == c);
            wire move         = transit_valid & (~channel_valid | handover[c]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    transit_valid <= 1'b0;
                    transit_first <= 1'b0;
                    transit_last  <= 1'b0;
                    channel_valid <= 1'b0;
                    channel_first <= 1'b0;
                    channel_last  <= 1'b0;
                end else begin
                    if (load_transit) begin
                        transit_valid <= 1'b1;
                        transit_first <= input_first;
                        transit_last  <= input_last;
                    end else if (move) begin
                        transit_valid <= 1'b0;
                    end

                    if (move) begin
                        channel_valid <= 1'b1;
                        channel_first <= transit_first;
                        channel_last  <= transit_last;
                    end else if (handover[c]) begin
                        channel_valid <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (load_transit) begin
                    transit_data <= input_data;
                end
                if (move) begin
                    channel_data <= transit_data;
                end
            end

            // Segment fields change only with a first beat
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    transit_fields <= 20'd0;
                    channel_fields <= 20'd0;
                end else begin
                    if (load_transit & input_first) begin
                        transit_fields <= {input_range, input_user[13:8], raised_discard, input_user[2:0]};
                    end
                    if (move & transit_first) begin
                        channel_fields <= transit_fields;
                    end
                end
            end

            // Wake count
            // The top registers wake once more, so four cycles counted here
            // give the partition the three cycles it needs before seg_valid.
            assign held[c] = (input_valid & (input_dest == c)) | transit_valid | channel_valid | open[c];
            assign wake[c] = (input_valid & (input_dest == c) & ~input_dropped) | transit_valid | channel_valid | (open[c] & ~dropping[c]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wake_count <= 3'd0;
                end else if (~wake[c]) begin
                    wake_count <= 3'd0;
                end else if (~wake_count[2]) begin
                    wake_count <= wake_count + 3'd1;
                end
            end

            // Credit return, two stages back to the input register
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    return_pipe <= 2'b00;
                end else begin
                    return_pipe <= {return_pipe[0], handover[c]};
                end
            end

            assign credit_return[c] = return_pipe[1];

            // Partition boundary
            assign seg_valid[c]            = channel_valid & wake_count[2];
            assign seg_data[64*c +: 64]    = channel_data;
            assign seg_first[c]            = channel_first;
            assign seg_last[c]             = channel_last;
            assign seg_phase[3*c +: 3]     = channel_fields[2:0];
            assign seg_discard[6*c +: 6]   = channel_fields[8:3];
            assign seg_set[6*c +: 6]       = channel_fields[14:9];
            assign seg_range[5*c +: 5]     = channel_fields[19:15];
        end
    endgenerate

endmodule
