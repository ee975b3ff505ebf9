// Edge stamper

module edge_stamper #(
    parameter TRANSITIONS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [47:0]               word_count,
    input  wire                      word_active,
    input  wire [TRANSITIONS-1:0]    edge_valid,
    input  wire [5*TRANSITIONS-1:0]  edge_index,
    input  wire [2*TRANSITIONS-1:0]  edge_fraction,
    input  wire [TRANSITIONS-1:0]    edge_polarity,
    output reg  [32*TRANSITIONS-1:0] record_data,
    output wire [TRANSITIONS-1:0]    record_valid,
    output wire                      start_valid,
    output wire [25:0]               start_time,
    output reg                       wrap_valid,
    output wire [25:0]               wrap_time
);

    reg [47:0] encoder_count;
    reg        encoder_active;
    reg        encoder_first;
    reg        encoder_boundary;
    reg [5:0]  encoder_same;
    reg [5:0]  encoder_step;
    reg [5:0]  encoder_full;
    reg [47:0] edge_count;

    // Compare the count with the previous word's, a byte at a time
    reg [5:0] same;
    reg [5:0] step;
    reg [5:0] full;
    integer   i;

    always @* begin
        for (i = 0; i < 6; i = i + 1) begin
            same[i] = word_count[8*i +: 8] == encoder_count[8*i +: 8];
            step[i] = word_count[8*i +: 8] == encoder_count[8*i +: 8] + 8'd1;
            full[i] = encoder_count[8*i +: 8] == 8'hFF;
        end
    end

    // Find a successor count, the carry stopping in byte b
    reg     successor;
    reg     carried;
    integer b;

    always @* begin
        successor = 1'b0;
        carried = 1'b1;
        for (b = 0; b < 6; b = b + 1) begin
            if (carried && encoder_step[b] && !encoder_full[b] && ((encoder_same >> (b + 1)) == (6'h3F >> (b + 1)))) begin
                successor = 1'b1;
            end
            carried = carried & encoder_step[b] & encoder_full[b];
        end
        successor = successor | carried;
    end

    // Mark a start or restart of the time base, else a wrap or half wrap
    wire stopped = &encoder_same;
    wire started = encoder_active & (encoder_first | (~stopped & ~successor));
    wire wrapped = encoder_active & ~started & ~stopped & encoder_boundary;

    // Follow the word down the pipeline
    wire encoder_clk;
    wire edge_clk;

    clock_gate u_encoder_gate (
        .clk(clk),
        .enable(word_active),
        .test_enable(scan_en),
        .gated_clk(encoder_clk)
    );

    clock_gate u_edge_gate (
        .clk(clk),
        .enable(encoder_active),
        .test_enable(scan_en),
        .gated_clk(edge_clk)
    );

    always @(posedge encoder_clk) begin
        encoder_count <= word_count;
        encoder_first <= ~encoder_active;
        encoder_boundary <= word_count[21:0] == 22'd0;
        encoder_same <= same;
        encoder_step <= step;
        encoder_full <= full;
    end

    always @(posedge edge_clk) begin
        edge_count <= encoder_count;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            encoder_active <= 1'b0;
            wrap_valid <= 1'b0;
        end else begin
            encoder_active <= word_active;
            wrap_valid <= wrapped;
        end
    end

    // Form one record per kept transition
    integer s;

    always @* begin
        for (s = 0; s < TRANSITIONS; s = s + 1) begin
            record_data[32*s +: 32] = {1'b0, edge_count[22:0], edge_index[5*s +: 5], edge_fraction[2*s +: 2], edge_polarity[s]};
        end
    end

    assign record_valid = edge_valid;

    // Offer a start marker one cycle ahead of its word's records, so that it can take the free
    // dispatch cycle in front of them
    assign start_valid = started;
    assign start_time = {encoder_count[22], encoder_count[47:23]};

    // Give a wrap marker the bits of its word's count
    assign wrap_time = {edge_count[22], edge_count[47:23]};

endmodule
