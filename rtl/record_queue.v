// Record queue and dispatch register

module record_queue #(
    parameter TRANSITIONS = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire [32*TRANSITIONS-1:0] record_data,
    input  wire [TRANSITIONS-1:0]    record_valid,
    input  wire                      start_valid,
    input  wire [25:0]               start_time,
    input  wire                      wrap_valid,
    input  wire [25:0]               wrap_time,
    output reg  [31:0]               dispatch_data,
    output reg                       dispatch_record,
    output reg                       dispatch_marker,
    output reg  [4:0]                drop_count
);

    // The item released in a cycle still counts against DEPTH when that cycle's arrivals are
    // accepted, so DEPTH - 1 entries hold the queue. One entry is kept when TRANSITIONS is 1.
    localparam DEPTH = 8 * (TRANSITIONS - 1) + 1;
    localparam SLOTS = (TRANSITIONS > 1) ? DEPTH - 1 : 1;
    localparam WIDTH = 32;
    localparam BANKS = (TRANSITIONS > 1) ? 4 : 1;
    localparam ROWS  = SLOTS / BANKS;

    reg  [4:0]             head;
    reg  [4:0]             tail;
    reg  [4:0]             level;
    wire [SLOTS*WIDTH-1:0] stored;

    // The marker register holds a wrap marker until a cycle with nothing else to dispatch
    reg        marker_valid;
    reg [25:0] marker_held;

    // Count the arrivals
    reg [4:0] arrivals;
    integer   a;

    always @* begin
        arrivals = 5'd0;
        for (a = 0; a < TRANSITIONS; a = a + 1) begin
            arrivals = arrivals + {4'd0, record_valid[a]};
        end
    end

    // Choose the item to dispatch. A start marker comes one cycle ahead of its word's records, so
    // the records arriving with it are older and go first.
    wire empty         = level == 5'd0;
    wire head_leaves   = ~empty;
    wire bypass        = record_valid[0] & empty;
    wire start_direct  = start_valid & empty & ~record_valid[0];
    wire start_queued  = start_valid & ~start_direct;
    wire wrap_take     = marker_valid & empty & ~start_valid & ~record_valid[0];

    // Queue a start marker behind the arrivals. It always finds a place, because an item leaves in
    // every cycle in which the queue holds one, and the arrivals share the places left beside it.
    wire [4:0] wanted   = arrivals - {4'd0, bypass};
    wire [4:0] room     = SLOTS[4:0] - level + {4'd0, head_leaves} - {4'd0, start_queued};
    wire [4:0] accepted = (wanted > room) ? room : wanted;
    wire [4:0] dropped  = wanted - accepted;

    // Line up the items of this cycle: the records that do not bypass, then the marker
    wire [WIDTH-1:0]       marker_entry = {1'b1, 5'd0, start_time};
    wire [WIDTH*BANKS-1:0] items;
    wire [BANKS-1:0]       item_write;

    genvar k;
    generate
        for (k = 0; k < BANKS; k = k + 1) begin : item
            wire [WIDTH-1:0] record_entry;

            if (k + 1 < TRANSITIONS) begin : shifted
                assign record_entry = bypass ? {1'b0, record_data[32*(k+1) +: 31]} : {1'b0, record_data[32*k +: 31]};
            end else if (k < TRANSITIONS) begin : last
                assign record_entry = {1'b0, record_data[32*k +: 31]};
            end else begin : none
                assign record_entry = {WIDTH{1'b0}};
            end

            assign items[WIDTH*k +: WIDTH] = (k == accepted) ? marker_entry : record_entry;
            assign item_write[k] = (k < accepted) | ((k == accepted) & start_queued);
        end
    endgenerate

    // Write item k into the slot k places behind the tail. Consecutive places lie in different
    // banks, so each bank takes at most one item a cycle through a single input.
    genvar b;
    genvar r;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            reg  [4:0]       offset;
            reg  [5:0]       position;
            reg  [4:0]       row;
            wire [WIDTH-1:0] bank_input = items[WIDTH*offset +: WIDTH];
            wire             bank_write = item_write[offset];

            always @* begin
                offset = (b[4:0] - tail) & (BANKS[4:0] - 5'd1);
                position = {1'b0, tail} + {1'b0, offset};
                if (position >= SLOTS[5:0]) begin
                    position = position - SLOTS[5:0];
                end
                row = position[4:0] / BANKS[4:0];
            end

            for (r = 0; r < ROWS; r = r + 1) begin : slot
                reg  [WIDTH-1:0] slot_entry;
                wire             slot_clk;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(bank_write & (row == r)),
                    .test_enable(scan_en),
                    .gated_clk(slot_clk)
                );

                always @(posedge slot_clk) begin
                    slot_entry <= bank_input;
                end

                assign stored[WIDTH*(BANKS*r+b) +: WIDTH] = slot_entry;
            end
        end
    endgenerate

    wire [WIDTH-1:0] head_entry  = stored[WIDTH*head +: WIDTH];
    wire             head_marker = head_entry[31];
    wire             record_next = (head_leaves & ~head_marker) | bypass;
    wire             marker_next = (head_leaves & head_marker) | start_direct | wrap_take;
    wire [25:0]      marker_out  = start_direct ? start_time : marker_held;
    wire [31:0]      data_next   = head_leaves ? head_entry : bypass ? record_data[31:0] : {1'b1, 5'd0, marker_out};

    // Advance the queue
    wire [4:0] added     = accepted + {4'd0, start_queued};
    wire [4:0] head_step = (head == SLOTS[4:0] - 5'd1) ? 5'd0 : head + 5'd1;
    wire [5:0] tail_sum  = {1'b0, tail} + {1'b0, added};
    wire [4:0] tail_step = (tail_sum >= SLOTS[5:0]) ? tail_sum[4:0] - SLOTS[4:0] : tail_sum[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 5'd0;
            tail <= 5'd0;
            level <= 5'd0;
            drop_count <= 5'd0;
        end else begin
            if (head_leaves) begin
                head <= head_step;
            end
            tail <= tail_step;
            level <= level - {4'd0, head_leaves} + added;
            drop_count <= dropped;
        end
    end

    // Keep the wrap marker. A start marker cancels an unsent one, which it follows.
    wire wrap_loads = wrap_valid & ~start_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_valid <= 1'b0;
        end else if (start_valid) begin
            marker_valid <= 1'b0;
        end else if (wrap_loads) begin
            marker_valid <= 1'b1;
        end else if (wrap_take) begin
            marker_valid <= 1'b0;
        end
    end

    wire marker_clk;

    clock_gate u_marker_gate (
        .clk(clk),
        .enable(wrap_loads),
        .test_enable(scan_en),
        .gated_clk(marker_clk)
    );

    always @(posedge marker_clk) begin
        marker_held <= wrap_time;
    end

    // Load the dispatch register
    wire dispatch_clk;

    clock_gate u_dispatch_gate (
        .clk(clk),
        .enable(record_next | marker_next),
        .test_enable(scan_en),
        .gated_clk(dispatch_clk)
    );

    always @(posedge dispatch_clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_data <= 32'd0;
        end else begin
            dispatch_data <= data_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_record <= 1'b0;
            dispatch_marker <= 1'b0;
        end else begin
            dispatch_record <= record_next;
            dispatch_marker <= marker_next;
        end
    end

endmodule
