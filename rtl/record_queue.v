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

    // The record released in a cycle still counts against DEPTH when that cycle's arrivals are
    // accepted, so DEPTH - 1 entries hold the queue. One entry is kept when TRANSITIONS is 1.
    localparam DEPTH = 8 * (TRANSITIONS - 1) + 1;
    localparam SLOTS = (TRANSITIONS > 1) ? DEPTH - 1 : 1;
    localparam WIDTH = 31;

    reg  [4:0]             head;
    reg  [4:0]             tail;
    reg  [4:0]             level;
    wire [SLOTS*WIDTH-1:0] stored;

    // The marker register holds a wrap marker until a free cycle, or a start marker until the
    // items ahead of it have left
    reg        marker_valid;
    reg        marker_ordered;
    reg        marker_follow;
    reg  [4:0] marker_ahead;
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
    wire empty        = level == 5'd0;
    wire marker_due   = marker_valid & marker_ordered & (marker_ahead == 5'd0);
    wire head_leaves  = ~empty & ~marker_due;
    wire bypass       = record_valid[0] & empty & ~marker_due;
    wire start_direct = start_valid & empty & ~marker_due & ~record_valid[0];
    wire wrap_take    = marker_valid & ~marker_ordered & empty & ~start_valid & ~record_valid[0];

    // A restart that finds an earlier start marker still waiting takes its place. The records
    // behind the earlier marker, queued or arriving, are dropped, since no marker would describe
    // their time base.
    wire       restart_over = start_valid & marker_valid & marker_ordered & ~marker_due;
    wire [5:0] over_sum     = {1'b0, head} + {1'b0, marker_ahead};
    wire [4:0] over_tail    = (over_sum >= SLOTS[5:0]) ? over_sum[4:0] - SLOTS[4:0] : over_sum[4:0];
    wire [4:0] base         = restart_over ? over_tail : tail;
    wire [4:0] kept         = restart_over ? marker_ahead : level;
    wire [4:0] discarded    = level - kept;

    // Accept what fits behind the kept items
    wire [4:0] wanted   = arrivals - {4'd0, bypass};
    wire [4:0] room     = restart_over ? 5'd0 : SLOTS[4:0] - kept + {4'd0, head_leaves};
    wire [4:0] accepted = (wanted > room) ? room : wanted;
    wire [4:0] dropped  = wanted - accepted + discarded;

    // Write accepted arrivals behind the kept items
    genvar e;
    generate
        for (e = 0; e < SLOTS; e = e + 1) begin : slot
            reg              slot_write;
            reg [WIDTH-1:0]  slot_input;
            reg [5:0]        position;
            reg [WIDTH-1:0]  slot_entry;
            wire             slot_clk;
            integer          k;
            integer          source;

            always @* begin
                slot_write = 1'b0;
                slot_input = {WIDTH{1'b0}};
                for (k = 0; k < TRANSITIONS; k = k + 1) begin
                    source = k + (bypass ? 1 : 0);
                    position = {1'b0, base} + k[5:0];
                    if (position >= SLOTS[5:0]) begin
                        position = position - SLOTS[5:0];
                    end
                    if (position == e && k < accepted && source < TRANSITIONS) begin
                        slot_write = 1'b1;
                        slot_input = record_data[32*source +: 31];
                    end
                end
            end

            clock_gate u_gate (
                .clk(clk),
                .enable(slot_write),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_entry <= slot_input;
            end

            assign stored[WIDTH*e +: WIDTH] = slot_entry;
        end
    endgenerate

    wire [WIDTH-1:0] head_entry  = stored[WIDTH*head +: WIDTH];
    wire             record_next = head_leaves | bypass;
    wire             marker_next = marker_due | wrap_take | start_direct;
    wire [25:0]      marker_out  = start_direct ? start_time : marker_held;
    wire [31:0]      data_next   = head_leaves ? {1'b0, head_entry} : bypass ? record_data[31:0] : {1'b1, 5'd0, marker_out};

    // Advance the queue
    wire [4:0] head_step = (head == SLOTS[4:0] - 5'd1) ? 5'd0 : head + 5'd1;
    wire [5:0] tail_sum  = {1'b0, base} + {1'b0, accepted};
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
            level <= kept - {4'd0, head_leaves} + accepted;
            drop_count <= dropped;
        end
    end

    // Keep the marker register. A start marker cancels an unsent wrap marker, which it follows.
    wire start_waits = start_valid & ~start_direct;
    wire wrap_waits  = wrap_valid & ~start_valid & marker_valid & marker_ordered & ~marker_due;
    wire wrap_loads  = wrap_valid & ~start_valid & ~wrap_waits;
    wire [25:0] next_half = {~marker_held[25], marker_held[24:0] + {24'd0, marker_held[25]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_valid <= 1'b0;
            marker_ordered <= 1'b0;
            marker_follow <= 1'b0;
            marker_ahead <= 5'd0;
        end else begin
            if (start_waits) begin
                marker_valid <= 1'b1;
                marker_ordered <= 1'b1;
                marker_follow <= 1'b0;
                marker_ahead <= kept - {4'd0, head_leaves} + accepted;
            end else if (start_direct) begin
                marker_valid <= 1'b0;
            end else if (wrap_loads) begin
                marker_valid <= 1'b1;
                marker_ordered <= 1'b0;
            end else if (wrap_waits) begin
                marker_follow <= 1'b1;
                marker_ahead <= marker_ahead - {4'd0, head_leaves};
            end else if (marker_due) begin
                marker_valid <= marker_follow;
                marker_ordered <= 1'b0;
                marker_follow <= 1'b0;
            end else if (wrap_take) begin
                marker_valid <= 1'b0;
            end else if (marker_ordered & head_leaves) begin
                marker_ahead <= marker_ahead - 5'd1;
            end
        end
    end

    // A wrap that came while a start marker waited follows it, one half period later
    wire marker_load = start_waits | wrap_loads | (marker_due & marker_follow);
    wire marker_clk;

    clock_gate u_marker_gate (
        .clk(clk),
        .enable(marker_load),
        .test_enable(scan_en),
        .gated_clk(marker_clk)
    );

    always @(posedge marker_clk) begin
        if (start_waits) begin
            marker_held <= start_time;
        end else if (wrap_loads) begin
            marker_held <= wrap_time;
        end else begin
            marker_held <= next_half;
        end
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
