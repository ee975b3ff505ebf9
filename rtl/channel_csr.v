// Partition registers

module channel_csr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        csr_req,
    input  wire        csr_we,
    input  wire [7:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire [31:0] csr_rdata,
    output wire        csr_ack,

    input  wire        lane_error,
    input  wire        crossing_error,
    input  wire [4:0]  queue_drops,
    input  wire        stream_drop,
    input  wire        excess,
    input  wire        record_dispatch,
    input  wire [8:0]  fifo_level,

    output wire        hist_enable,
    output wire        stream_enable,
    output wire [3:0]  period_shift,
    output wire [23:0] period_minimum,
    output wire [3:0]  jitter_shift,
    output wire [23:0] jitter_nominal,

    output wire        hist_we,
    output wire [2:0]  hist_addr,
    output wire [31:0] hist_wdata,
    output wire        period_req,
    input  wire [31:0] period_rdata,
    input  wire        period_ack,
    output wire        jitter_req,
    input  wire [31:0] jitter_rdata,
    input  wire        jitter_ack
);

    localparam [7:0] ADDR_STATUS         = 8'h00;
    localparam [7:0] ADDR_CONTROL        = 8'h01;
    localparam [7:0] ADDR_PERIOD_CONFIG  = 8'h02;
    localparam [7:0] ADDR_JITTER_CONFIG  = 8'h03;
    localparam [7:0] ADDR_RECORD_COUNT   = 8'h04;
    localparam [7:0] ADDR_QUEUE_DROPS    = 8'h05;
    localparam [7:0] ADDR_STREAM_DROPS   = 8'h06;
    localparam [7:0] ADDR_FIFO_LEVEL     = 8'h07;

    reg  [4:0]  status;
    reg  [1:0]  control;
    reg  [27:0] period_config;
    reg  [27:0] jitter_config;
    reg  [31:0] record_count;
    reg  [15:0] queue_drop_count;
    reg  [15:0] stream_drop_count;
    reg         period_start;
    reg         jitter_start;
    reg         ack;
    reg  [31:0] read_result;

    // Open the gates of the banks that have a reset value while the reset is low, so that they
    // take it even when the reset arrives without an edge (at power-up, in simulation).
    wire in_reset = ~rst_n;

    // Decode the access
    wire period_select = (csr_addr[7:3] == 5'b00010) & (csr_addr[2:0] <= 3'd4);
    wire jitter_select = (csr_addr[7:3] == 5'b00011) & (csr_addr[2:0] <= 3'd4);
    wire local_access  = csr_req & ~period_select & ~jitter_select;
    wire local_write   = local_access & csr_we;

    wire write_status        = local_write & (csr_addr == ADDR_STATUS);
    wire write_control       = local_write & (csr_addr == ADDR_CONTROL);
    wire write_period_config = local_write & (csr_addr == ADDR_PERIOD_CONFIG);
    wire write_jitter_config = local_write & (csr_addr == ADDR_JITTER_CONFIG);
    wire write_record_count  = local_write & (csr_addr == ADDR_RECORD_COUNT);
    wire write_queue_drops   = local_write & (csr_addr == ADDR_QUEUE_DROPS);
    wire write_stream_drops  = local_write & (csr_addr == ADDR_STREAM_DROPS);

    // Set sticky flags, where a new event wins over a clear
    wire [4:0] status_events = {excess, stream_drop, queue_drops != 5'd0, crossing_error, lane_error};
    wire [4:0] status_clear  = {5{write_status}} & csr_wdata[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 5'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

    // Control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 2'b11;
        end else if (write_control) begin
            control <= csr_wdata[1:0];
        end
    end

    // Interval configuration
    wire period_config_clock;
    wire jitter_config_clock;

    clock_gate u_gate_period_config (
        .clk         (clk),
        .enable      (write_period_config | in_reset),
        .test_enable (scan_en),
        .gated_clk   (period_config_clock)
    );

    clock_gate u_gate_jitter_config (
        .clk         (clk),
        .enable      (write_jitter_config | in_reset),
        .test_enable (scan_en),
        .gated_clk   (jitter_config_clock)
    );

    always @(posedge period_config_clock or negedge rst_n) begin
        if (!rst_n) begin
            period_config <= 28'd0;
        end else begin
            period_config <= {csr_wdata[31:8], csr_wdata[3:0]};
        end
    end

    always @(posedge jitter_config_clock or negedge rst_n) begin
        if (!rst_n) begin
            jitter_config <= 28'd0;
        end else begin
            jitter_config <= {csr_wdata[31:8], csr_wdata[3:0]};
        end
    end

    // Count dispatched records
    wire record_count_clock;

    clock_gate u_gate_record_count (
        .clk         (clk),
        .enable      (record_dispatch | write_record_count | in_reset),
        .test_enable (scan_en),
        .gated_clk   (record_count_clock)
    );

    always @(posedge record_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            record_count <= 32'd0;
        end else if (write_record_count) begin
            record_count <= 32'd0;
        end else begin
            record_count <= record_count + 32'd1;
        end
    end

    // Count queue drops, saturating
    wire [16:0] queue_drop_sum = {1'b0, queue_drop_count} + {12'd0, queue_drops};
    wire        queue_drop_step = (queue_drops != 5'd0) & (queue_drop_count != 16'hFFFF);
    wire        queue_drop_clock;

    clock_gate u_gate_queue_drops (
        .clk         (clk),
        .enable      (queue_drop_step | write_queue_drops | in_reset),
        .test_enable (scan_en),
        .gated_clk   (queue_drop_clock)
    );

    always @(posedge queue_drop_clock or negedge rst_n) begin
        if (!rst_n) begin
            queue_drop_count <= 16'd0;
        end else if (write_queue_drops) begin
            queue_drop_count <= 16'd0;
        end else if (queue_drop_sum[16]) begin
            queue_drop_count <= 16'hFFFF;
        end else begin
            queue_drop_count <= queue_drop_sum[15:0];
        end
    end

    // Count stream drops, saturating
    wire stream_drop_step = stream_drop & (stream_drop_count != 16'hFFFF);
    wire stream_drop_clock;

    clock_gate u_gate_stream_drops (
        .clk         (clk),
        .enable      (stream_drop_step | write_stream_drops | in_reset),
        .test_enable (scan_en),
        .gated_clk   (stream_drop_clock)
    );

    always @(posedge stream_drop_clock or negedge rst_n) begin
        if (!rst_n) begin
            stream_drop_count <= 16'd0;
        end else if (write_stream_drops) begin
            stream_drop_count <= 16'd0;
        end else begin
            stream_drop_count <= stream_drop_count + 16'd1;
        end
    end

    // Start histogram accesses one cycle after the request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_start <= 1'b0;
            jitter_start <= 1'b0;
        end else begin
            period_start <= csr_req & period_select;
            jitter_start <= csr_req & jitter_select;
        end
    end

    // Select local read data
    reg [31:0] local_data;

    always @(*) begin
        case (csr_addr)
            ADDR_STATUS:        local_data = {27'd0, status};
            ADDR_CONTROL:       local_data = {30'd0, control};
            ADDR_PERIOD_CONFIG: local_data = {period_config[27:4], 4'd0, period_config[3:0]};
            ADDR_JITTER_CONFIG: local_data = {jitter_config[27:4], 4'd0, jitter_config[3:0]};
            ADDR_RECORD_COUNT:  local_data = record_count;
            ADDR_QUEUE_DROPS:   local_data = {16'd0, queue_drop_count};
            ADDR_STREAM_DROPS:  local_data = {16'd0, stream_drop_count};
            ADDR_FIFO_LEVEL:    local_data = {23'd0, fifo_level};
            default:            local_data = 32'd0;
        endcase
    end

    // Return the answer with a registered acknowledge
    wire        local_read  = local_access & ~csr_we;
    wire        ack_next    = local_access | period_ack | jitter_ack;
    wire [31:0] result_next = ({32{local_read}} & local_data) | period_rdata | jitter_rdata;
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
        .enable      (ack_next | ack | in_reset),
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

    assign csr_rdata = read_result;
    assign csr_ack = ack;

    assign hist_enable = control[0];
    assign stream_enable = control[1];
    assign period_shift = period_config[3:0];
    assign period_minimum = period_config[27:4];
    assign jitter_shift = jitter_config[3:0];
    assign jitter_nominal = jitter_config[27:4];

    assign hist_we = csr_we;
    assign hist_addr = csr_addr[2:0];
    assign hist_wdata = csr_wdata;
    assign period_req = period_start;
    assign jitter_req = jitter_start;

endmodule
