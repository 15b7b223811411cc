// ==========================================================================
// eq_merge.v
// Output packing, arbitration and 512-beat output FIFO
// ==========================================================================

module eq_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,
    input  wire        func_entry,

    input  wire [3:0]  smp_valid,
    input  wire [63:0] smp_data,
    input  wire [3:0]  smp_last,
    output wire [3:0]  smp_credit,

    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tlast,
    output reg  [1:0]  m_axis_tdest,

    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [1:0]  bist_fail
);

    // ----------------------------------------------------------------------
    // Sample pipeline and packing per channel
    // ----------------------------------------------------------------------
    // Two register stages on every channel keep a register every 1.5 mm on
    // the 3 mm run from partition 0, and equal latency for all four.
    reg  [3:0]  beat_valid;
    reg  [63:0] beat_data [0:3];
    reg  [3:0]  beat_last;
    wire [3:0]  beat_done;
    wire [3:0]  grant;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_channel
            reg        near_valid;
            reg [15:0] near_data;
            reg        near_last;
            reg        far_valid;
            reg [15:0] far_data;
            reg        far_last;

            reg [1:0]  slot;
            reg [47:0] slot_data;
            reg        slot_last;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    near_valid <= 1'b0;
                    near_last  <= 1'b0;
                    far_valid  <= 1'b0;
                    far_last   <= 1'b0;
                end else begin
                    near_valid <= smp_valid[c];
                    near_last  <= smp_valid[c] & smp_last[c];
                    far_valid  <= near_valid;
                    far_last   <= near_last;
                end
            end

            always @(posedge clk) begin
                if (smp_valid[c]) begin
                    near_data <= smp_data[16*c +: 16];
                end
                if (near_valid) begin
                    far_data <= near_data;
                end
            end

            // Four samples a beat, sample 0 in bits 15:0
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot          <= 2'd0;
                    slot_last     <= 1'b0;
                    beat_valid[c] <= 1'b0;
                    beat_last[c]  <= 1'b0;
                end else begin
                    if (far_valid) begin
                        slot <= slot + 2'd1;
                    end
                    if (far_valid & (slot == 2'd3)) begin
                        slot_last <= 1'b0;
                    end else if (far_valid) begin
                        slot_last <= slot_last | far_last;
                    end

                    // A new beat can complete no sooner than four cycles
                    // after the last, and round-robin over four channels
                    // serves a waiting beat within four, so no beat waits
                    // when the next one lands.
                    if (far_valid & (slot == 2'd3)) begin
                        beat_valid[c] <= 1'b1;
                        beat_last[c]  <= slot_last | far_last;
                    end else if (grant[c]) begin
                        beat_valid[c] <= 1'b0;
                    end
                end
            end

            assign beat_done[c] = far_valid & (slot == 2'd3);

            always @(posedge clk) begin
                if (far_valid & (slot == 2'd0)) begin
                    slot_data[15:0] <= far_data;
                end
                if (far_valid & (slot == 2'd1)) begin
                    slot_data[31:16] <= far_data;
                end
                if (far_valid & (slot == 2'd2)) begin
                    slot_data[47:32] <= far_data;
                end
                if (far_valid & (slot == 2'd3)) begin
                    beat_data[c] <= {far_data, slot_data};
                end
            end
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Round-robin arbitration
    // ----------------------------------------------------------------------
    reg [1:0] last_grant;
    reg [3:0] grant_onehot;
    reg       grant_found;
    reg [1:0] grant_index;

    // The grant is registered. Its flops take the round-robin choice over
    // the next state of beat_valid and last_grant, so they always equal the
    // choice over the present state and the beat select starts from flops.
    wire [3:0] beat_valid_next = beat_done | (beat_valid & ~grant_onehot);
    wire [1:0] last_grant_next = grant_found ? grant_index : last_grant;

    reg [3:0] next_onehot;
    reg       next_found;
    reg [1:0] next_index;
    integer   k;

    always @(*) begin
        next_onehot = 4'b0000;
        next_found  = 1'b0;
        next_index  = 2'd0;
        for (k = 1; k <= 4; k = k + 1) begin
            if (~next_found & beat_valid_next[last_grant_next + k[1:0]]) begin
                next_found                            = 1'b1;
                next_index                            = last_grant_next + k[1:0];
                next_onehot[last_grant_next + k[1:0]] = 1'b1;
            end
        end
    end

    assign grant = grant_onehot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant   <= 2'd3;
            grant_onehot <= 4'b0000;
            grant_found  <= 1'b0;
            grant_index  <= 2'd0;
        end else begin
            last_grant   <= last_grant_next;
            grant_onehot <= next_onehot;
            grant_found  <= next_found;
            grant_index  <= next_index;
        end
    end

    wire        new_valid = grant_found;
    wire [63:0] new_data  = beat_data[grant_index];
    wire [2:0]  new_tag   = {beat_last[grant_index], grant_index};

    // ----------------------------------------------------------------------
    // FIFO pointers and bypass
    // ----------------------------------------------------------------------
    reg  [9:0]  write_pointer;
    reg  [9:0]  read_pointer;
    reg         skid_valid;
    reg  [8:0]  skid_pointer;
    reg  [63:0] skid_data;
    reg  [1:0]  read_pipe_valid;
    reg  [1:0]  read_pipe_bank;
    reg  [2:0]  read_tag_early;
    reg  [2:0]  read_tag_late;
    reg  [2:0]  prefetch_count;

    wire [2:0] output_count   = {2'b00, m_axis_tvalid} + prefetch_count;
    wire [2:0] reads_pending  = {2'b00, read_pipe_valid[0]} + {2'b00, read_pipe_valid[1]};
    wire       fifo_idle      = (write_pointer == read_pointer) & (read_pipe_valid == 2'b00);
    wire       bypass         = new_valid & fifo_idle & (output_count < 3'd4);
    wire       to_fifo        = new_valid & ~bypass;

    // A write that meets a read on its bank waits one cycle in the skid
    // register. The read pointer has then moved to the other bank, and the
    // next write goes there too, so the skid write always finds its bank free
    // and one entry is enough. The skid entry is never the one read next,
    // because a conflict needs an even distance between the pointers.
    wire       read_issue     = (write_pointer != read_pointer) & ((output_count + reads_pending) < 3'd4);
    wire       write_conflict = read_issue & (read_pointer[0] == write_pointer[0]);
    wire       write_direct   = to_fifo & ~write_conflict;
    wire       write_skid     = to_fifo & write_conflict;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer   <= 10'd0;
            read_pointer    <= 10'd0;
            skid_valid      <= 1'b0;
            skid_pointer    <= 9'd0;
            read_pipe_valid <= 2'b00;
            read_pipe_bank  <= 2'b00;
        end else begin
            if (to_fifo) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 10'd1;
            end
            skid_valid      <= write_skid;
            if (write_skid) begin
                skid_pointer <= write_pointer[8:0];
            end
            read_pipe_valid <= {read_pipe_valid[0], read_issue};
            read_pipe_bank  <= {read_pipe_bank[0], read_pointer[0]};
        end
    end

    always @(posedge clk) begin
        if (write_skid) begin
            skid_data <= new_data;
        end
    end

    // ----------------------------------------------------------------------
    // Last and destination of each FIFO entry
    // ----------------------------------------------------------------------
    // The buffers are exactly 64 bits wide, so TLAST and TDEST of an entry
    // are kept in flops beside them, eight entries to a row. The tags of an
    // unfinished row wait in a shift register and are written with the row's
    // last entry, so every row sits behind one clock gate. The credits hold
    // the FIFO to 512 entries, so the previous lap's row in that place has
    // been read out by then.
    reg [20:0] tag_staging;
    reg [23:0] tag_row [0:63];

    // Entry k of the unfinished row lies in staging slot k - fill + 7
    wire        read_staged  = (read_pointer[9:3] == write_pointer[9:3]);
    wire [2:0]  staged_slot  = read_pointer[2:0] + ~write_pointer[2:0];
    wire [2:0]  read_slot    = read_staged ? staged_slot : read_pointer[2:0];
    wire [23:0] read_row     = read_staged ? {3'b000, tag_staging} : tag_row[read_pointer[8:3]];

    always @(posedge clk) begin
        if (to_fifo) begin
            tag_staging <= {new_tag, tag_staging[20:3]};
        end
        if (to_fifo & (write_pointer[2:0] == 3'd7)) begin
            tag_row[write_pointer[8:3]] <= {new_tag, tag_staging};
        end
        if (read_issue) begin
            read_tag_early <= read_row[3*read_slot +: 3];
        end
        if (read_pipe_valid[0]) begin
            read_tag_late <= read_tag_early;
        end
    end

    // ----------------------------------------------------------------------
    // Output buffers, even and odd entries
    // ----------------------------------------------------------------------
    wire [63:0] bank_rdata [0:1];

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_bank
            wire skid_here   = skid_valid & (skid_pointer[0] == c);
            wire direct_here = write_direct & (write_pointer[0] == c);
            wire read_here   = read_issue & (read_pointer[0] == c);

            wire [7:0]  address    = skid_here ? skid_pointer[8:1] : (direct_here ? write_pointer[8:1] : read_pointer[8:1]);
            wire [63:0] write_data = skid_here ? skid_data : new_data;

            eq_sram #(.WIDTH(64)) u_buffer (
                .clk        (clk),
                .rst_n      (sram_rst_n),
                .men        (skid_here | direct_here | read_here),
                .wen        (skid_here | direct_here),
                .ren        (read_here),
                .addr       (address),
                .din        (write_data),
                .rdata      (bank_rdata[c]),
                .bist_mode  (bist_mode),
                .bist_men   (bist_men),
                .bist_wen   (bist_wen),
                .bist_ren   (bist_ren),
                .bist_addr  (bist_addr),
                .bist_data  (bist_data),
                .bist_clear (bist_clear),
                .bist_fail  (bist_fail[c])
            );
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Prefetch queue and output register
    // ----------------------------------------------------------------------
    // The output register and three prefetch entries cover the two-cycle
    // read latency, so the FIFO drains at one beat a cycle.
    reg [63:0] prefetch_data [0:3];
    reg [2:0]  prefetch_tag  [0:3];
    reg [1:0]  prefetch_head;
    reg [1:0]  prefetch_tail;

    wire        push      = bypass | read_pipe_valid[1];
    wire [63:0] push_data = bypass ? new_data : bank_rdata[read_pipe_bank[1]];
    wire [2:0]  push_tag  = bypass ? new_tag : read_tag_late;

    // The next output beat and the queue's two outcomes are worked out from
    // flops alone, and m_axis_tready only picks between them. A push that
    // goes straight to the output also writes the entry at the tail, which
    // is free then, because the queue is empty.
    wire        pop            = m_axis_tvalid & m_axis_tready;
    wire        output_free    = ~m_axis_tvalid | m_axis_tready;
    wire        prefetch_held  = (prefetch_count != 3'd0);
    wire        output_load    = prefetch_held | push;
    wire [63:0] output_data    = prefetch_held ? prefetch_data[prefetch_head] : push_data;
    wire [2:0]  output_tag     = prefetch_held ? prefetch_tag[prefetch_head] : push_tag;

    wire [1:0]  tail_if_free   = prefetch_tail + {1'b0, push & prefetch_held};
    wire [1:0]  tail_if_held   = prefetch_tail + {1'b0, push};
    wire [2:0]  count_if_free  = prefetch_count + {2'b00, push & prefetch_held} - {2'b00, prefetch_held};
    wire [2:0]  count_if_held  = prefetch_count + {2'b00, push};
    wire [1:0]  head_if_free   = prefetch_head + {1'b0, prefetch_held};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid  <= 1'b0;
            m_axis_tlast   <= 1'b0;
            m_axis_tdest   <= 2'd0;
            prefetch_count <= 3'd0;
            prefetch_head  <= 2'd0;
            prefetch_tail  <= 2'd0;
        end else begin
            if (output_free) begin
                m_axis_tvalid  <= output_load;
                prefetch_head  <= head_if_free;
                prefetch_tail  <= tail_if_free;
                prefetch_count <= count_if_free;
            end else begin
                prefetch_tail  <= tail_if_held;
                prefetch_count <= count_if_held;
            end
            if (output_free & output_load) begin
                m_axis_tlast <= output_tag[2];
                m_axis_tdest <= output_tag[1:0];
            end
            if (func_entry) begin
                m_axis_tvalid <= 1'b0;
                m_axis_tlast  <= 1'b0;
                m_axis_tdest  <= 2'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (output_free & output_load) begin
            m_axis_tdata <= output_data;
        end
        if (push) begin
            prefetch_data[prefetch_tail] <= push_data;
            prefetch_tag[prefetch_tail]  <= push_tag;
        end
    end

    // ----------------------------------------------------------------------
    // Credit return
    // ----------------------------------------------------------------------
    // Two stages on the 3 mm run back west
    reg [3:0] credit_near;
    reg [3:0] credit_far;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_near <= 4'd0;
            credit_far  <= 4'd0;
        end else begin
            credit_near <= {4{pop}} & (4'b0001 << m_axis_tdest);
            credit_far  <= credit_near;
        end
    end

    assign smp_credit = credit_far;

endmodule
