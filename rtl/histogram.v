// Histogram unit

module histogram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        hit_valid,
    input  wire [7:0]  hit_bin,
    input  wire        csr_req,
    input  wire        csr_we,
    input  wire [2:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire [31:0] csr_rdata,
    output wire        csr_ack
);

    localparam [2:0] REG_ADDR      = 3'd0;
    localparam [2:0] REG_DATA      = 3'd1;
    localparam [2:0] REG_TAKE      = 3'd2;
    localparam [2:0] REG_CLEAR     = 3'd3;
    localparam [2:0] REG_CLEAR_ALL = 3'd4;

    reg  [7:0]  bin_address;
    reg  [7:0]  clear_index;
    reg         pending;
    reg         pending_read;
    reg         pending_zero;
    reg         pending_all;

    reg         held_valid;
    reg         held_double;
    reg  [7:0]  held_bin;
    reg  [1:0]  wait_count;

    reg         stage1_valid;
    reg         stage1_hit;
    reg         stage1_double;
    reg         stage1_read;
    reg         stage1_zero;
    reg         stage1_last;
    reg  [7:0]  stage1_bin;
    reg  [31:0] memory_data;

    reg         stage2_read;
    reg         stage2_write;
    reg         stage2_zero;
    reg         stage2_double;
    reg         stage2_last;
    reg  [7:0]  stage2_bin;
    reg         stage2_from_newer;
    reg         stage2_from_older;
    reg         stage2_from_memory;

    reg         newer_valid;
    reg  [7:0]  newer_bin;
    reg  [31:0] newer_count;
    reg  [31:0] older_count;

    reg         ack;
    reg  [31:0] read_result;

    // Open the gates of the banks that have a reset value while the reset is low, so that they
    // take it even when the reset arrives without an edge (at power-up, in simulation).
    wire in_reset = ~rst_n;

    // Decode the register request
    wire address_read  = csr_req & ~csr_we & (csr_addr == REG_ADDR);
    wire address_write = csr_req & csr_we & (csr_addr == REG_ADDR);
    wire data_request  = ~csr_we & ((csr_addr == REG_DATA) | (csr_addr == REG_TAKE));
    wire clear_request = csr_we & ((csr_addr == REG_CLEAR) | (csr_addr == REG_CLEAR_ALL));
    wire bin_request   = csr_req & (data_request | clear_request);
    wire plain_request = csr_req & ~bin_request;

    // Hold the kind of operation until it has been issued
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_read <= 1'b0;
            pending_zero <= 1'b0;
            pending_all <= 1'b0;
        end else if (csr_req) begin
            pending_read <= ~csr_we;
            pending_zero <= csr_we | (csr_addr == REG_TAKE);
            pending_all <= csr_addr == REG_CLEAR_ALL;
        end
    end

    // Issue the pending register operation unless a displaced hit is held. A hit that arrives with
    // it is held for one cycle and then issued with a hit on its bin as one update of two.
    // An operation that finds a hit held waits three cycles at most. If a hit is still held then,
    // the operation takes the cycle and the held hit stays held, taking a hit on its bin as an
    // update of two; a hit on another bin is dropped, because both SRAM ports are busy in every
    // cycle that brings a hit on a new bin.
    wire same_bin       = hit_valid & (hit_bin == held_bin);
    wire waited         = wait_count == 2'd3;
    wire issue_forced   = pending & held_valid & waited;
    wire issue_register = pending & (~held_valid | waited);
    wire issue_held     = held_valid & ~issue_forced;
    wire issue_hit      = issue_held | (hit_valid & ~issue_register);
    wire issue_valid    = issue_hit | issue_register;
    wire issue_reads    = issue_hit | (issue_register & pending_read);
    wire issue_double   = issue_held & (held_double | same_bin);
    wire issue_last     = issue_register & (~pending_all | (clear_index == 8'hFF));
    wire [7:0] register_bin = pending_all ? clear_index : bin_address;
    wire [7:0] issue_bin    = issue_register ? register_bin : issue_held ? held_bin : hit_bin;

    // Hold the displaced hit, or a new one behind a held hit that it cannot join
    wire hold_next = hit_valid & ~issue_forced & (issue_register | (issue_held & (held_double | ~same_bin)));
    wire held_join = issue_forced & same_bin;
    wire held_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_double <= 1'b0;
        end else begin
            held_valid <= hold_next | issue_forced;
            held_double <= issue_forced & (held_double | held_join);
        end
    end

    // Count the cycles that an operation waits for the held hit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 2'd0;
        end else if (issue_register) begin
            wait_count <= 2'd0;
        end else if (pending & held_valid) begin
            wait_count <= wait_count + 2'd1;
        end
    end

    clock_gate u_gate_held (
        .clk         (clk),
        .enable      (hold_next),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        held_bin <= hit_bin;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (bin_request) begin
            pending <= 1'b1;
        end else if (issue_last) begin
            pending <= 1'b0;
        end
    end

    // Step the bin address on writes and single-bin operations
    wire address_step   = issue_register & ~pending_all;
    wire address_enable = address_write | address_step;
    wire address_clock;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (address_enable | in_reset),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    always @(posedge address_clock or negedge rst_n) begin
        if (!rst_n) begin
            bin_address <= 8'd0;
        end else if (address_write) begin
            bin_address <= csr_wdata[7:0];
        end else begin
            bin_address <= bin_address + 8'd1;
        end
    end

    // Step through every bin for a full clear
    wire clear_step = issue_register & pending_all;
    wire clear_clock;

    clock_gate u_gate_clear (
        .clk         (clk),
        .enable      (clear_step | in_reset),
        .test_enable (scan_en),
        .gated_clk   (clear_clock)
    );

    always @(posedge clear_clock or negedge rst_n) begin
        if (!rst_n) begin
            clear_index <= 8'd0;
        end else begin
            clear_index <= clear_index + 8'd1;
        end
    end

    // Cycle 0, address to port B
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_hit <= 1'b0;
            stage1_double <= 1'b0;
            stage1_read <= 1'b0;
            stage1_zero <= 1'b0;
            stage1_last <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
            stage1_hit <= issue_hit;
            stage1_double <= issue_double;
            stage1_read <= issue_register & pending_read;
            stage1_zero <= issue_register & pending_zero;
            stage1_last <= issue_last;
        end
    end

    wire stage1_clock;

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_bin <= issue_bin;
    end

    // Cycle 1, register the read data at the macro
    wire [31:0] sram_read_data;
    wire        stage1_reads = stage1_valid & (stage1_hit | stage1_read);
    wire        memory_clock;

    clock_gate u_gate_memory (
        .clk         (clk),
        .enable      (stage1_reads),
        .test_enable (scan_en),
        .gated_clk   (memory_clock)
    );

    always @(posedge memory_clock) begin
        memory_data <= sram_read_data;
    end

    // Compare against the writes that will still be in flight in cycle 2
    wire match_newer = stage2_write & (stage1_bin == stage2_bin);
    wire match_older = newer_valid & (stage1_bin == newer_bin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_read <= 1'b0;
            stage2_write <= 1'b0;
            stage2_zero <= 1'b0;
            stage2_double <= 1'b0;
            stage2_last <= 1'b0;
        end else begin
            stage2_read <= stage1_valid & stage1_read;
            stage2_write <= stage1_valid & (stage1_hit | stage1_zero);
            stage2_zero <= stage1_zero;
            stage2_double <= stage1_valid & stage1_double;
            stage2_last <= stage1_valid & stage1_last;
        end
    end

    wire stage2_clock;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clock)
    );

    always @(posedge stage2_clock) begin
        stage2_bin <= stage1_bin;
        stage2_from_newer <= match_newer;
        stage2_from_older <= match_older & ~match_newer;
        stage2_from_memory <= ~match_newer & ~match_older;
    end

    // Cycle 2, forward the newest copy of the bin
    wire [31:0] forward_count = ({32{stage2_from_newer}} & newer_count)
                              | ({32{stage2_from_older}} & older_count)
                              | ({32{stage2_from_memory}} & memory_data);

    // Build the carries as a five-level prefix tree, since this path closes the one-cycle loop
    wire [31:0] prefix [0:5];
    wire [31:0] carry;
    wire [31:0] incremented;
    wire        saturated = prefix[5][31];

    // An update of two keeps bit 0 and increments bits 31:1
    assign prefix[0] = forward_count | {31'd0, stage2_double};

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < 5; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_bit
                if (((bit_index >> level) & 1) == 1) begin : g_join
                    assign prefix[level+1][bit_index] = prefix[level][bit_index]
                                                      & prefix[level][((bit_index >> level) << level) - 1];
                end else begin : g_pass
                    assign prefix[level+1][bit_index] = prefix[level][bit_index];
                end
            end
        end
    endgenerate

    // Increment with saturation
    assign carry = {prefix[5][30:0], ~stage2_double};
    assign incremented = (forward_count ^ carry) | {32{saturated}};

    // Write zero for clears and takes
    wire [31:0] write_count = incremented & {32{~stage2_zero}};

    // Keep the two latest writes for forwarding
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_valid <= 1'b0;
        end else begin
            newer_valid <= stage2_write;
        end
    end

    wire newer_clock;
    wire older_clock;

    clock_gate u_gate_newer (
        .clk         (clk),
        .enable      (stage2_write),
        .test_enable (scan_en),
        .gated_clk   (newer_clock)
    );

    clock_gate u_gate_older (
        .clk         (clk),
        .enable      (newer_valid),
        .test_enable (scan_en),
        .gated_clk   (older_clock)
    );

    always @(posedge newer_clock) begin
        newer_bin <= stage2_bin;
        newer_count <= write_count;
    end

    always @(posedge older_clock) begin
        older_count <= newer_count;
    end

    // Bin storage
    sram_2p_256x32 u_sram (
        .clk          (clk),
        .write_enable (stage2_write),
        .write_addr   (stage2_bin),
        .write_data   (write_count),
        .read_enable  (issue_reads),
        .read_addr    (issue_bin),
        .read_data    (sram_read_data)
    );

    // Answer the register bus
    wire        ack_next      = plain_request | stage2_last;
    wire [31:0] address_data  = {24'd0, bin_address};
    wire [31:0] result_next   = address_read ? address_data : (stage2_read ? forward_count : 32'd0);
    wire        result_enable = ack_next | ack;
    wire        result_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else begin
            ack <= ack_next;
        end
    end

    clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_enable | in_reset),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    // Clear the result after the acknowledge so that it reads 0 between accesses
    always @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_result <= 32'd0;
        end else if (ack_next) begin
            read_result <= result_next;
        end else begin
            read_result <= 32'd0;
        end
    end

    assign csr_ack = ack;
    assign csr_rdata = read_result;

endmodule
