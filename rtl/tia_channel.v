// Pin-channel partition

module tia_channel #(
    parameter TRANSITIONS = 3
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fwd_clk,
    input  wire        fwd_rst_n,
    input  wire [31:0] lane_data,
    input  wire        lane_marker,
    input  wire [47:0] tb_count,
    input  wire        read_release,
    output wire [31:0] rec_data,
    output wire        rec_valid,
    input  wire        rec_ready,
    output wire [31:0] tap_data,
    output wire        tap_valid,
    input  wire        csr_req,
    input  wire        csr_we,
    input  wire [7:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output wire [31:0] csr_rdata,
    output wire        csr_ack,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // Lane clock and reset
    wire fwd_clock;
    wire fwd_reset_n;

    clock_mux u_fwd_clock_mux (
        .clk0(fwd_clk),
        .clk1(core_clk),
        .select(test_mode),
        .clk(fwd_clock)
    );

    reset_sync u_fwd_reset_sync (
        .clk(fwd_clock),
        .rst_n_in(fwd_rst_n),
        .test_mode(test_mode),
        .rst_n_out(fwd_reset_n)
    );

    // Register the core reset
    reg core_reset_input;

    always @(posedge core_clk) begin
        core_reset_input <= core_rst_n;
    end

    // The input register carries scan data in shift, so its tree is held inactive after it.
    wire core_reset_n = core_reset_input | test_mode;

    // Register the core inputs
    reg        release_input;
    reg [47:0] count_input;
    reg        csr_req_input;
    reg        csr_we_input;
    reg [7:0]  csr_addr_input;
    reg [31:0] csr_wdata_input;

    // These registers take no reset, so that a request in the first cycle after the reset at
    // the port is kept while the reset tree inside is still released one cycle later.
    always @(posedge core_clk) begin
        release_input <= read_release;
        csr_req_input <= csr_req;
        count_input <= tb_count;
        csr_we_input <= csr_we;
        csr_addr_input <= csr_addr;
        csr_wdata_input <= csr_wdata;
    end

    // Capture the lane
    wire [255:0] fifo_data;
    wire [7:0]   fifo_valid;
    wire [7:0]   fifo_lap;
    wire [7:0]   fifo_error;

    lane_capture u_lane_capture (
        .clk(fwd_clock),
        .rst_n(fwd_reset_n),
        .scan_en(scan_en),
        .lane_data(lane_data),
        .lane_marker(lane_marker),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_lap(fifo_lap),
        .fifo_error(fifo_error)
    );

    // Read the crossing FIFO
    wire [31:0] word_data;
    wire        word_valid;
    wire        word_active;
    wire [47:0] word_count;
    wire        lane_error;
    wire        crossing_error;

    lane_fifo u_lane_fifo (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .read_release(release_input),
        .count(count_input),
        .fifo_data(fifo_data),
        .fifo_valid(fifo_valid),
        .fifo_lap(fifo_lap),
        .fifo_error(fifo_error),
        .word_data(word_data),
        .word_valid(word_valid),
        .word_active(word_active),
        .word_count(word_count),
        .lane_error(lane_error),
        .crossing_error(crossing_error)
    );

    // Find transitions
    wire [36:0]              samples;
    wire [TRANSITIONS-1:0]   slot_valid;
    wire [5*TRANSITIONS-1:0] slot_index;
    wire [TRANSITIONS-1:0]   slot_polarity;
    wire                     excess;

    transition_encoder #(
        .TRANSITIONS(TRANSITIONS)
    ) u_transition_encoder (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .word_data(word_data),
        .word_valid(word_valid),
        .samples(samples),
        .slot_valid(slot_valid),
        .slot_index(slot_index),
        .slot_polarity(slot_polarity),
        .excess(excess)
    );

    // Interpolate each kept transition
    wire [TRANSITIONS-1:0]   edge_valid;
    wire [5*TRANSITIONS-1:0] edge_index;
    wire [2*TRANSITIONS-1:0] edge_fraction;
    wire [TRANSITIONS-1:0]   edge_polarity;

    genvar s;
    generate
        for (s = 0; s < TRANSITIONS; s = s + 1) begin : interpolator
            edge_interpolator u_edge_interpolator (
                .clk(core_clk),
                .rst_n(core_reset_n),
                .samples(samples),
                .next_data(word_data[1:0]),
                .next_valid(word_valid),
                .slot_valid(slot_valid[s]),
                .slot_index(slot_index[5*s +: 5]),
                .slot_polarity(slot_polarity[s]),
                .edge_valid(edge_valid[s]),
                .edge_index(edge_index[5*s +: 5]),
                .edge_fraction(edge_fraction[2*s +: 2]),
                .edge_polarity(edge_polarity[s])
            );
        end
    endgenerate

    // Stamp records and markers
    wire [32*TRANSITIONS-1:0] record_data;
    wire [TRANSITIONS-1:0]    record_valid;
    wire                      start_valid;
    wire [25:0]               start_time;
    wire                      wrap_valid;
    wire [25:0]               wrap_time;

    edge_stamper #(
        .TRANSITIONS(TRANSITIONS)
    ) u_edge_stamper (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .word_count(word_count),
        .word_active(word_active),
        .edge_valid(edge_valid),
        .edge_index(edge_index),
        .edge_fraction(edge_fraction),
        .edge_polarity(edge_polarity),
        .record_data(record_data),
        .record_valid(record_valid),
        .start_valid(start_valid),
        .start_time(start_time),
        .wrap_valid(wrap_valid),
        .wrap_time(wrap_time)
    );

    // Queue and dispatch
    wire [31:0] dispatch_data;
    wire        dispatch_record;
    wire        dispatch_marker;
    wire [4:0]  queue_drops;

    record_queue #(
        .TRANSITIONS(TRANSITIONS)
    ) u_record_queue (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .record_data(record_data),
        .record_valid(record_valid),
        .start_valid(start_valid),
        .start_time(start_time),
        .wrap_valid(wrap_valid),
        .wrap_time(wrap_time),
        .dispatch_data(dispatch_data),
        .dispatch_record(dispatch_record),
        .dispatch_marker(dispatch_marker),
        .drop_count(queue_drops)
    );

    // The dispatch register is the tap port register
    assign tap_data = dispatch_data;
    assign tap_valid = dispatch_record;

    // Buffer the stream
    wire       stream_enable;
    wire [8:0] fifo_level;
    wire       stream_drop;

    // The merge registers the stream ready before it drives rec_ready, and rec_valid is the
    // head flop of the buffer, so rec_ready is used as it arrives to keep the handshake exact.
    edge_fifo u_edge_fifo (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .stream_enable(stream_enable),
        .item_valid(dispatch_record | dispatch_marker),
        .item_data(dispatch_data),
        .rec_data(rec_data),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .level(fifo_level),
        .record_drop(stream_drop)
    );

    // Compute period and jitter bins
    wire        hist_enable;
    wire [3:0]  period_shift;
    wire [23:0] period_minimum;
    wire [3:0]  jitter_shift;
    wire [23:0] jitter_nominal;
    wire        hit_valid;
    wire [7:0]  period_bin;
    wire [7:0]  jitter_bin;

    interval_calc u_interval_calc (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .hist_enable(hist_enable),
        .period_shift(period_shift),
        .period_minimum(period_minimum),
        .jitter_shift(jitter_shift),
        .jitter_nominal(jitter_nominal),
        .record_valid(dispatch_record),
        .record_data(dispatch_data),
        .hit_valid(hit_valid),
        .period_bin(period_bin),
        .jitter_bin(jitter_bin)
    );

    // Histograms
    wire        hist_we;
    wire [2:0]  hist_addr;
    wire [31:0] hist_wdata;
    wire        period_req;
    wire [31:0] period_rdata;
    wire        period_ack;
    wire        jitter_req;
    wire [31:0] jitter_rdata;
    wire        jitter_ack;

    histogram u_period_hist (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .hit_valid(hit_valid),
        .hit_bin(period_bin),
        .csr_req(period_req),
        .csr_we(hist_we),
        .csr_addr(hist_addr),
        .csr_wdata(hist_wdata),
        .csr_rdata(period_rdata),
        .csr_ack(period_ack)
    );

    histogram u_jitter_hist (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .hit_valid(hit_valid),
        .hit_bin(jitter_bin),
        .csr_req(jitter_req),
        .csr_we(hist_we),
        .csr_addr(hist_addr),
        .csr_wdata(hist_wdata),
        .csr_rdata(jitter_rdata),
        .csr_ack(jitter_ack)
    );

    // Registers
    channel_csr u_channel_csr (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csr_req(csr_req_input),
        .csr_we(csr_we_input),
        .csr_addr(csr_addr_input),
        .csr_wdata(csr_wdata_input),
        .csr_rdata(csr_rdata),
        .csr_ack(csr_ack),
        .lane_error(lane_error),
        .crossing_error(crossing_error),
        .queue_drops(queue_drops),
        .stream_drop(stream_drop),
        .excess(excess),
        .record_dispatch(dispatch_record),
        .fifo_level(fifo_level),
        .hist_enable(hist_enable),
        .stream_enable(stream_enable),
        .period_shift(period_shift),
        .period_minimum(period_minimum),
        .jitter_shift(jitter_shift),
        .jitter_nominal(jitter_nominal),
        .hist_we(hist_we),
        .hist_addr(hist_addr),
        .hist_wdata(hist_wdata),
        .period_req(period_req),
        .period_rdata(period_rdata),
        .period_ack(period_ack),
        .jitter_req(jitter_req),
        .jitter_rdata(jitter_rdata),
        .jitter_ack(jitter_ack)
    );

    // Spare cells for metal changes: groups on the core clock, a pair on the lane clock
    localparam SPARE_GROUPS = 21;

    genvar spare;

    generate
        for (spare = 0; spare < SPARE_GROUPS; spare = spare + 1) begin : g_spare
            spare_group u_group (
                .clk(core_clk),
                .rst_n(core_reset_n)
            );
        end
    endgenerate

    spare_flops u_fwd_spare (
        .clk(fwd_clock),
        .rst_n(fwd_reset_n)
    );

endmodule
