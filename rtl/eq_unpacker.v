// ==========================================================================
// eq_unpacker.v
// Segment buffer, descriptor queue and sample issue
// ==========================================================================

module eq_unpacker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sram_rst_n,
    input  wire        clock_on,

    input  wire        seg_valid,
    output wire        seg_ready,
    input  wire [63:0] seg_data,
    input  wire        seg_first,
    input  wire        seg_last,
    input  wire [2:0]  seg_phase,
    input  wire [5:0]  seg_discard,
    input  wire [5:0]  seg_set,
    input  wire [4:0]  seg_range,

    input  wire        smp_credit,

    output reg         issue_valid,
    output reg  [7:0]  issue_sample,
    output reg  [2:0]  issue_phase,
    output reg  [4:0]  issue_range,
    output reg         issue_payload,
    output reg         issue_first,
    output reg         issue_last,

    output wire        taps_load,
    output wire [5:0]  taps_set,
    input  wire        taps_full,
    input  wire        taps_busy,

    output wire        active,

    input  wire        bist_mode,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam [8:0] BUFFER_WORDS  = 9'd256;
    localparam [3:0] DESCRIPTORS   = 4'd8;
    localparam [2:0] WORD_SLOTS    = 3'd4;
    localparam [7:0] CREDITS       = 8'd128;

    integer i;

    // ----------------------------------------------------------------------
    // Declarations
    // ----------------------------------------------------------------------

    reg         input_full;
    reg  [63:0] input_data;

    reg         staging_full;
    reg         staging_second;
    reg  [63:0] staging_data;

    reg  [8:0]  reserved_words;
    reg  [8:0]  stored_words;
    reg  [7:0]  reserve_pointer;
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;

    reg  [3:0]  descriptor_write;
    reg  [3:0]  descriptor_read;
    reg  [3:0]  descriptor_issue;
    reg  [3:0]  descriptor_load;
    reg  [3:0]  descriptor_count;
    reg         segment_open;

    reg  [2:0]  descriptor_phase   [0:7];
    reg  [5:0]  descriptor_discard [0:7];
    reg  [5:0]  descriptor_set     [0:7];
    reg  [4:0]  descriptor_range   [0:7];
    reg  [7:0]  descriptor_end     [0:7];
    reg  [7:0]  descriptor_closed;

    reg         fetch_valid;
    reg         fetch_last;
    reg         return_valid;
    reg         return_last;

    reg  [31:0] queue_word [0:3];
    reg  [3:0]  queue_last;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg  [2:0]  word_slots;

    reg         issue_open;
    reg  [1:0]  sample_index;
    reg  [2:0]  phase_count;
    reg  [5:0]  warm_count;
    reg  [7:0]  credit_count;
    reg         taps_requested;

    wire [31:0] memory_rdata;

    // ----------------------------------------------------------------------
    // Input register
    // ----------------------------------------------------------------------

    // A beat that opens a segment also needs a free descriptor
    assign seg_ready = clock_on
                     & ~input_full
                     & (reserved_words <= BUFFER_WORDS - 9'd2)
                     & (segment_open | (descriptor_count != DESCRIPTORS));

    wire seg_accept = seg_valid & seg_ready;

    wire read_request;
    wire staging_write = staging_full & ~read_request;
    wire staging_done  = staging_write & staging_second;
    wire staging_load  = input_full & (~staging_full | staging_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            input_full <= 1'b0;
        else if (seg_accept)
            input_full <= 1'b1;
        else if (staging_load)
            input_full <= 1'b0;
    end

    always @(posedge clk) begin
        if (seg_accept)
            input_data <= seg_data;
    end

    // ----------------------------------------------------------------------
    // Staging register
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_full   <= 1'b0;
            staging_second <= 1'b0;
        end else if (staging_load) begin
            staging_full   <= 1'b1;
            staging_second <= 1'b0;
        end else if (staging_write) begin
            staging_full   <= ~staging_second;
            staging_second <= ~staging_second;
        end
    end

    always @(posedge clk) begin
        if (staging_load)
            staging_data <= input_data;
    end

    // ----------------------------------------------------------------------
    // Segment buffer
    // ----------------------------------------------------------------------

    // Reads take the single port first because a late read starves the
    // filters, while a write can wait in the staging register.
    assign read_request = (stored_words != 9'd0) & (word_slots != WORD_SLOTS);

    wire [7:0]  memory_addr = read_request ? read_pointer : write_pointer;
    wire [31:0] memory_din  = staging_second ? staging_data[63:32] : staging_data[31:0];

    eq_sram #(
        .WIDTH (32)
    ) u_sram (
        .clk        (clk),
        .rst_n      (sram_rst_n),
        .men        (read_request | staging_write),
        .wen        (staging_write),
        .ren        (read_request),
        .addr       (memory_addr),
        .din        (memory_din),
        .rdata      (memory_rdata),
        .bist_mode  (bist_mode),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail)
    );

    // Words reserved count the input and staging registers too
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_words  <= 9'd0;
            stored_words    <= 9'd0;
            reserve_pointer <= 8'd0;
            write_pointer   <= 8'd0;
            read_pointer    <= 8'd0;
        end else begin
            reserved_words <= reserved_words + (seg_accept ? 9'd2 : 9'd0) - {8'd0, read_request};
            stored_words   <= stored_words + {8'd0, staging_write} - {8'd0, read_request};

            if (seg_accept)
                reserve_pointer <= reserve_pointer + 8'd2;

            if (staging_write)
                write_pointer <= write_pointer + 8'd1;

            if (read_request)
                read_pointer <= read_pointer + 8'd1;
        end
    end

    // ----------------------------------------------------------------------
    // Descriptor queue
    // ----------------------------------------------------------------------

    // A segment's end is the buffer address of its last word, known once its
    // last beat is taken. Its words are read only after that, so the read
    // pointer meets the address first at the true end.
    wire       descriptor_open  = seg_accept & seg_first;
    wire       descriptor_close = seg_accept & seg_last;
    wire [2:0] close_slot       = seg_first ? descriptor_write[2:0] : descriptor_write[2:0] - 3'd1;
    wire [7:0] end_address      = reserve_pointer + 8'd1;

    wire release_descriptor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                descriptor_phase[i]   <= 3'd0;
                descriptor_discard[i] <= 6'd0;
                descriptor_set[i]     <= 6'd0;
                descriptor_range[i]   <= 5'd0;
                descriptor_end[i]     <= 8'd0;
            end
            descriptor_closed <= 8'd0;
        end else begin
            if (descriptor_open) begin
                descriptor_phase[descriptor_write[2:0]]   <= seg_phase;
                descriptor_discard[descriptor_write[2:0]] <= seg_discard;
                descriptor_set[descriptor_write[2:0]]     <= seg_set;
                descriptor_range[descriptor_write[2:0]]   <= seg_range;
                descriptor_closed[descriptor_write[2:0]]  <= 1'b0;
            end

            if (descriptor_close) begin
                descriptor_end[close_slot]    <= end_address;
                descriptor_closed[close_slot] <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_write <= 4'd0;
            descriptor_count <= 4'd0;
            segment_open     <= 1'b0;
        end else begin
            if (descriptor_open)
                descriptor_write <= descriptor_write + 4'd1;

            descriptor_count <= descriptor_count + {3'd0, descriptor_open} - {3'd0, release_descriptor};

            if (descriptor_close)
                segment_open <= 1'b0;
            else if (descriptor_open)
                segment_open <= 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // Read pipeline
    // ----------------------------------------------------------------------

    wire read_last = descriptor_closed[descriptor_read[2:0]]
                   & (descriptor_end[descriptor_read[2:0]] == read_pointer);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_read <= 4'd0;
            fetch_valid     <= 1'b0;
            fetch_last      <= 1'b0;
            return_valid    <= 1'b0;
            return_last     <= 1'b0;
        end else begin
            if (read_request & read_last)
                descriptor_read <= descriptor_read + 4'd1;

            fetch_valid  <= read_request;
            fetch_last   <= read_request & read_last;
            return_valid <= fetch_valid;
            return_last  <= fetch_last;
        end
    end

    // ----------------------------------------------------------------------
    // Word queue
    // ----------------------------------------------------------------------

    // A word is pushed in the cycle it leaves the SRAM, and an empty queue
    // passes it straight to the sample select to save a cycle of latency.
    wire        queue_empty  = (queue_count == 3'd0);
    wire        word_valid   = ~queue_empty | return_valid;
    wire [31:0] word_data    = queue_empty ? memory_rdata : queue_word[queue_head];
    wire        word_last    = queue_empty ? return_last : queue_last[queue_head];

    wire issue;
    wire word_done = issue & (sample_index == 2'd3);

    always @(posedge clk) begin
        if (return_valid)
            queue_word[queue_tail] <= memory_rdata;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_last  <= 4'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            word_slots  <= 3'd0;
        end else begin
            if (return_valid) begin
                queue_last[queue_tail] <= return_last;
                queue_tail             <= queue_tail + 2'd1;
            end

            if (word_done)
                queue_head <= queue_head + 2'd1;

            queue_count <= queue_count + {2'd0, return_valid} - {2'd0, word_done};
            word_slots  <= word_slots + {2'd0, read_request} - {2'd0, word_done};
        end
    end

    // ----------------------------------------------------------------------
    // Coefficient set loading
    // ----------------------------------------------------------------------

    // The next set is requested once the previous one has been taken into
    // the FIR (taps_full low), which is about ten samples into its segment.
    assign taps_load = ~taps_requested
                     & (descriptor_load != descriptor_write)
                     & ~taps_full
                     & ~taps_busy;
    assign taps_set  = descriptor_set[descriptor_load[2:0]];

    // ----------------------------------------------------------------------
    // Sample issue
    // ----------------------------------------------------------------------

    wire [2:0] head = descriptor_issue[2:0];

    wire       segment_start  = ~issue_open;
    wire [2:0] current_phase  = segment_start ? descriptor_phase[head] : phase_count;
    wire [5:0] current_warm   = segment_start ? descriptor_discard[head] : warm_count;
    wire       current_payload = (current_warm == 6'd0);
    wire       group_start    = (sample_index == 2'd0) & current_payload;
    wire       sample_last    = (sample_index == 2'd3) & word_last;

    // Warm-up samples need no credit
    assign issue = word_valid
                 & (~segment_start | (taps_requested & taps_full))
                 & (~group_start | (credit_count != 8'd0));

    assign release_descriptor = issue & sample_last;

    wire take_credit = issue & group_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_issue <= 4'd0;
            descriptor_load  <= 4'd0;
            issue_open       <= 1'b0;
            sample_index     <= 2'd0;
            phase_count      <= 3'd0;
            warm_count       <= 6'd0;
            taps_requested   <= 1'b0;
        end else begin
            if (issue) begin
                sample_index <= sample_index + 2'd1;
                phase_count  <= current_phase + 3'd1;
                warm_count   <= current_payload ? 6'd0 : current_warm - 6'd1;
                issue_open   <= ~sample_last;
            end

            if (release_descriptor)
                descriptor_issue <= descriptor_issue + 4'd1;

            if (issue & segment_start) begin
                descriptor_load <= descriptor_load + 4'd1;
                taps_requested  <= 1'b0;
            end else if (taps_load) begin
                taps_requested  <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_count <= CREDITS;
        else
            credit_count <= credit_count + {7'd0, smp_credit} - {7'd0, take_credit};
    end

    // ----------------------------------------------------------------------
    // Issue register
    // ----------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_sample  <= 8'd0;
            issue_phase   <= 3'd0;
            issue_range   <= 5'd0;
            issue_payload <= 1'b0;
            issue_first   <= 1'b0;
            issue_last    <= 1'b0;
        end else begin
            issue_valid <= issue;
            if (issue) begin
                issue_sample  <= word_data[8 * sample_index +: 8];
                issue_phase   <= current_phase;
                issue_range   <= descriptor_range[head];
                issue_payload <= current_payload;
                issue_first   <= segment_start;
                issue_last    <= sample_last;
            end
        end
    end

    assign active = input_full
                  | staging_full
                  | (stored_words != 9'd0)
                  | (word_slots != 3'd0)
                  | (descriptor_count != 4'd0)
                  | issue_valid
                  | (credit_count != CREDITS);

endmodule
