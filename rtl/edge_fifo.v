// Edge FIFO

module edge_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        stream_enable,
    input  wire        item_valid,
    input  wire [31:0] item_data,
    output wire [31:0] rec_data,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [8:0]  level,
    output wire        record_drop
);

    localparam BUFFER_DEPTH = 4;

    reg  [8:0]  write_pointer;
    reg  [8:0]  read_pointer;
    reg  [8:0]  item_count;
    reg         marker_needed;
    reg  [24:0] latest_high;
    reg         latest_half;

    reg  [2:0]  reserved;
    reg         fetch_valid;
    reg         memory_valid;
    reg  [31:0] memory_data;
    wire [31:0] buffer_entry [0:BUFFER_DEPTH-1];
    reg  [2:0]  buffer_count;
    reg         head_valid;

    // Open the gates of the banks that have a reset value while the reset is low, so that they
    // take it even when the reset arrives without an edge (at power-up, in simulation).
    wire in_reset = ~rst_n;

    // Owe a full marker when the stream is enabled again
    reg stream_enable_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_enable_previous <= 1'b1;
        end else begin
            stream_enable_previous <= stream_enable;
        end
    end

    wire stream_resumed = stream_enable & ~stream_enable_previous;
    wire marker_owed    = marker_needed | stream_resumed;

    // Decide what the dispatched item does
    wire full          = item_count[8];
    wire is_record     = item_valid & ~item_data[31];
    wire write_marker  = stream_enable & ~full & marker_owed;
    wire write_item    = stream_enable & ~full & ~marker_owed & item_valid;
    wire write_enable  = write_marker | write_item;
    wire dropped       = stream_enable & full & item_valid;

    assign record_drop = stream_enable & is_record & (full | marker_owed);

    // Owe a full marker from a drop until one is written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_needed <= 1'b0;
        end else if (dropped | (stream_resumed & full)) begin
            marker_needed <= 1'b1;
        end else if (write_marker) begin
            marker_needed <= 1'b0;
        end
    end

    // Keep the full time of the latest dispatched item, written or not. Items of a pin lie less
    // than 2^22 counts apart, because a pin without records dispatches every half-wrap marker, so a
    // count whose bit 22 falls from 1 to 0 has wrapped.
    // The increment starts from the registers alone and the item only selects it, since the
    // marker bits reach the SRAM's data pins behind their hold delay cells.
    wire        is_marker   = item_valid & item_data[31];
    wire        count_fell  = latest_half & ~item_data[30];
    wire [24:0] high_step   = latest_high + 25'd1;
    wire [24:0] next_high   = is_marker ? item_data[24:0] : (is_record & count_fell) ? high_step : latest_high;
    wire        next_half   = is_marker ? item_data[25] : is_record ? item_data[30] : latest_half;
    wire        latest_clock;

    clock_gate u_gate_latest (
        .clk         (clk),
        .enable      (item_valid | in_reset),
        .test_enable (scan_en),
        .gated_clk   (latest_clock)
    );

    always @(posedge latest_clock or negedge rst_n) begin
        if (!rst_n) begin
            latest_high <= 25'd0;
            latest_half <= 1'b0;
        end else begin
            latest_high <= next_high;
            latest_half <= next_half;
        end
    end

    // Build the full marker from the time after this cycle's item
    wire [31:0] marker_data = {1'b1, 5'd0, next_half, next_high};
    wire [31:0] write_data  = write_marker ? marker_data : item_data;

    // Advance the write pointer
    wire write_clock;

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (write_enable | in_reset),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
        end else begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    // Count every item held, in the SRAM and the output buffer
    wire pop = head_valid & rec_ready;
    wire count_enable = write_enable ^ pop;
    wire count_clock;

    clock_gate u_gate_count (
        .clk         (clk),
        .enable      (count_enable | in_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            item_count <= 9'd0;
        end else if (write_enable) begin
            item_count <= item_count + 9'd1;
        end else begin
            item_count <= item_count - 9'd1;
        end
    end

    // Fetch ahead while the output buffer has a free place for the item
    wire stored = write_pointer != read_pointer;
    wire fetch  = stored & (reserved != BUFFER_DEPTH);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 3'd0;
        end else if (fetch & ~pop) begin
            reserved <= reserved + 3'd1;
        end else if (pop & ~fetch) begin
            reserved <= reserved - 3'd1;
        end
    end

    wire read_clock;

    clock_gate u_gate_read (
        .clk         (clk),
        .enable      (fetch | in_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
        end else begin
            read_pointer <= read_pointer + 9'd1;
        end
    end

    // Item storage
    wire [31:0] sram_read_data;

    sram_2p_256x32 u_sram (
        .clk          (clk),
        .write_enable (write_enable),
        .write_addr   (write_pointer[7:0]),
        .write_data   (write_data),
        .read_enable  (fetch),
        .read_addr    (read_pointer[7:0]),
        .read_data    (sram_read_data)
    );

    // Register the read data at the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            memory_valid <= 1'b0;
        end else begin
            fetch_valid <= fetch;
            memory_valid <= fetch_valid;
        end
    end

    wire memory_clock;

    clock_gate u_gate_memory (
        .clk         (clk),
        .enable      (fetch_valid),
        .test_enable (scan_en),
        .gated_clk   (memory_clock)
    );

    always @(posedge memory_clock) begin
        memory_data <= sram_read_data;
    end

    // Shift the output buffer towards its head and append the fetched item
    wire [2:0] append_slot = buffer_count - {2'd0, pop};
    wire [2:0] buffer_next = append_slot + {2'd0, memory_valid};

    genvar slot;
    generate
        for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin : g_buffer
            wire       append = memory_valid & (append_slot == slot);
            wire       entry_clock;
            reg [31:0] entry;

            clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (append | pop),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            if (slot == BUFFER_DEPTH - 1) begin : g_last
                always @(posedge entry_clock) begin
                    entry <= memory_data;
                end
            end else begin : g_shift
                always @(posedge entry_clock) begin
                    if (append) begin
                        entry <= memory_data;
                    end else begin
                        entry <= buffer_entry[slot+1];
                    end
                end
            end

            assign buffer_entry[slot] = entry;
        end
    endgenerate

    // Track the buffer fill
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 3'd0;
            head_valid <= 1'b0;
        end else begin
            buffer_count <= buffer_next;
            head_valid <= buffer_next != 3'd0;
        end
    end

    assign rec_data = buffer_entry[0];
    assign rec_valid = head_valid;
    assign level = item_count;

endmodule
