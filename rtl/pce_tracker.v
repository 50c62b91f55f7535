// ============================================================================
// pce_tracker.v
// Lane tracker entries, free list and hazard match
// ============================================================================

`include "pce_params.vh"

module pce_tracker #(
    parameter TRACKER_ENTRIES = `PCE_TRACKER_ENTRIES
) (
    input  wire                       clk,
    input  wire                       reset,
    input  wire                       scan_en,

    input  wire                       line_valid,
    input  wire [1:0]                 line_slot,
    input  wire [38:0]                line_src,
    input  wire [38:0]                line_dst,
    input  wire                       line_hit,
    input  wire                       line_err,
    input  wire [15:0]                line_loc,
    input  wire                       dst_valid,
    input  wire                       dst_err,
    input  wire [15:0]                dst_loc,

    input  wire [TRACKER_ENTRIES-1:0] read_grant,
    input  wire [TRACKER_ENTRIES-1:0] miss_grant,
    input  wire [TRACKER_ENTRIES-1:0] miss_select,
    input  wire [TRACKER_ENTRIES-1:0] write_grant,
    input  wire [TRACKER_ENTRIES-1:0] retire_grant,
    input  wire                       capture_write,
    input  wire [5:0]                 capture_index,

    input  wire                       fill_go,
    input  wire [5:0]                 fill_entry,
    input  wire                       fill_gen,
    input  wire                       fill_beat,
    output wire                       fill_accept,

    output wire [TRACKER_ENTRIES-1:0] read_ready,
    output wire [TRACKER_ENTRIES-1:0] miss_ready,
    output wire [TRACKER_ENTRIES-1:0] write_ready,
    output wire [TRACKER_ENTRIES-1:0] retire_ready,

    output reg  [15:0]                granted_read_loc,
    output reg  [38:0]                granted_miss_line,
    output reg                        granted_miss_gen,
    output reg  [15:0]                granted_write_loc,
    output reg                        granted_write_zero,
    output reg  [1:0]                 granted_retire_slot,
    output reg                        granted_retire_failed
);

    localparam N = TRACKER_ENTRIES;

    // ========================================================================
    // Helpers
    // ========================================================================

    // Lowest set bit as a one-hot vector, with a log-depth prefix OR
    function [N-1:0] first_one;
        input [N-1:0] request;
        reg   [N-1:0] below;
        integer step;
        begin
            below = {request[N-2:0], 1'b0};
            for (step = 1; step < N; step = step * 2)
                below = below | (below << step);
            first_one = request & ~below;
        end
    endfunction

    function [5:0] encode;
        input [N-1:0] onehot;
        integer e;
        begin
            encode = 6'd0;
            for (e = 0; e < N; e = e + 1)
                encode = encode | ({6{onehot[e]}} & e[5:0]);
        end
    endfunction

    // ========================================================================
    // Entry state buses
    // ========================================================================

    wire [N-1:0]    valid;
    wire [N-1:0]    gen;
    wire [N-1:0]    hit;
    wire [N-1:0]    src_err;
    wire [N-1:0]    entry_dst_err;
    wire [N-1:0]    beat0;
    wire [N-1:0]    beat1;
    wire [N-1:0]    failed;
    wire [N-1:0]    fetched;
    wire [N-1:0]    blocked;
    wire [N*39-1:0] src_bus;
    wire [N*39-1:0] dst_bus;
    wire [N*16-1:0] src_loc_bus;
    wire [N*16-1:0] dst_loc_bus;
    wire [N*2-1:0]  slot_bus;

    // ========================================================================
    // Free list and last allocation
    // ========================================================================

    wire [N-1:0] allocate = {N{line_valid}} & first_one(~valid);
    wire [N-1:0] retiring = write_grant | retire_grant;
    reg  [5:0]   last_allocated;

    always @(posedge clk) begin
        if (reset)
            last_allocated <= 6'd0;
        else if (line_valid)
            last_allocated <= encode(allocate);
    end

    // ========================================================================
    // Hazard match
    // ========================================================================

    // An entry that retires in this cycle sets no bit. Its column is cleared
    // on the same edge, so a bit stored now would never be cleared.
    wire [N-1:0] conflict;

    genvar o;
    generate
        for (o = 0; o < N; o = o + 1) begin : g_match
            wire [38:0] older_src = src_bus[o*39 +: 39];
            wire [38:0] older_dst = dst_bus[o*39 +: 39];
            wire        read_after_write   = ~|(line_src ^ older_dst);
            wire        write_after_read   = ~|(line_dst ^ older_src);
            wire        write_after_write  = ~|(line_dst ^ older_dst);

            assign conflict[o] = valid[o] & ~retiring[o] & (read_after_write | write_after_read | write_after_write);
        end
    endgenerate

    // ========================================================================
    // Fill beat lookup
    // ========================================================================

    wire [N-1:0] fill_target;
    wire [N-1:0] fill_waiting;

    genvar t;
    generate
        for (t = 0; t < N; t = t + 1) begin : g_fill
            wire beat_seen = fill_beat ? beat1[t] : beat0[t];

            assign fill_target[t]  = (fill_entry == t);
            assign fill_waiting[t] = valid[t] & ~hit[t] & ~src_err[t] & fetched[t] & ~beat_seen & ~(gen[t] ^ fill_gen);
        end
    endgenerate

    assign fill_accept = |(fill_target & fill_waiting);

    wire [N-1:0] fill_write = {N{fill_go & fill_accept}} & fill_target;
    wire [N-1:0] fill_drop  = {N{fill_go & ~fill_accept}} & fill_target & valid;

    // ========================================================================
    // Entries
    // ========================================================================

    genvar e;
    generate
        for (e = 0; e < N; e = e + 1) begin : g_entry
            wire        entry_allocate = allocate[e];
            wire        entry_retiring = retiring[e];
            wire        entry_update   = dst_valid & (last_allocated == e);
            wire        entry_capture  = capture_write & (capture_index == e);
            wire        entry_fetch    = read_grant[e] | miss_grant[e];
            wire        line_clk;
            wire        update_clk;
            wire        dep_clk;

            reg         r_valid;
            reg         r_gen;
            reg         r_hit;
            reg         r_src_err;
            reg         r_dst_known;
            reg         r_dst_err;
            reg         r_beat0;
            reg         r_beat1;
            reg         r_data_in;
            reg         r_fetched;
            reg         r_failed;
            reg [1:0]   r_slot;
            reg [38:0]  r_src;
            reg [38:0]  r_dst;
            reg [15:0]  r_src_loc;
            reg [15:0]  r_dst_loc;
            reg [N-1:0] r_dep;

            // Line fields, written at allocation
            pce_clock_gate u_line_gate (
                .clk       (clk),
                .enable    (entry_allocate | reset),
                .scan_en   (scan_en),
                .gated_clk (line_clk)
            );

            always @(posedge line_clk) begin
                if (reset) begin
                    r_gen     <= 1'b0;
                    r_hit     <= 1'b0;
                    r_src_err <= 1'b0;
                end
                else begin
                    r_gen     <= ~r_gen;
                    r_hit     <= line_hit;
                    r_src_err <= line_err;
                end
            end

            always @(posedge line_clk) begin
                r_slot    <= line_slot;
                r_src     <= line_src;
                r_dst     <= line_dst;
                r_src_loc <= line_loc;
            end

            // Destination response
            pce_clock_gate u_update_gate (
                .clk       (clk),
                .enable    (entry_update | reset),
                .scan_en   (scan_en),
                .gated_clk (update_clk)
            );

            always @(posedge update_clk) begin
                if (reset)
                    r_dst_err <= 1'b0;
                else
                    r_dst_err <= dst_err;
            end

            always @(posedge update_clk)
                r_dst_loc <= dst_loc;

            // Dependency row, clocked only while it has a bit to clear
            pce_clock_gate u_dep_gate (
                .clk       (clk),
                .enable    (entry_allocate | blocked[e] | reset),
                .scan_en   (scan_en),
                .gated_clk (dep_clk)
            );

            always @(posedge dep_clk) begin
                if (reset)
                    r_dep <= {N{1'b0}};
                else if (entry_allocate)
                    r_dep <= conflict;
                else
                    r_dep <= r_dep & ~retiring;
            end

            // Progress flags
            always @(posedge clk) begin
                if (reset || entry_allocate) begin
                    r_dst_known <= 1'b0;
                    r_beat0     <= 1'b0;
                    r_beat1     <= 1'b0;
                    r_data_in   <= 1'b0;
                    r_fetched   <= 1'b0;
                    r_failed    <= 1'b0;
                end
                else begin
                    if (entry_update)
                        r_dst_known <= 1'b1;
                    if (fill_write[e] && !fill_beat)
                        r_beat0 <= 1'b1;
                    if (fill_write[e] && fill_beat)
                        r_beat1 <= 1'b1;
                    if (entry_capture || (fill_write[e] && (fill_beat ? r_beat0 : r_beat1)))
                        r_data_in <= 1'b1;
                    if (entry_fetch)
                        r_fetched <= 1'b1;
                    if (fill_drop[e])
                        r_failed <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (reset || entry_retiring)
                    r_valid <= 1'b0;
                else if (entry_allocate)
                    r_valid <= 1'b1;
            end

            assign valid[e]     = r_valid;
            assign gen[e]       = r_gen;
            assign hit[e]       = r_hit;
            assign src_err[e]   = r_src_err;
            assign entry_dst_err[e] = r_dst_err;
            assign beat0[e]     = r_beat0;
            assign beat1[e]     = r_beat1;
            assign failed[e]    = r_failed;
            assign fetched[e]   = r_fetched;
            assign blocked[e]   = |r_dep;

            assign src_bus[e*39 +: 39]     = r_src;
            assign dst_bus[e*39 +: 39]     = r_dst;
            assign src_loc_bus[e*16 +: 16] = r_src_loc;
            assign dst_loc_bus[e*16 +: 16] = r_dst_loc;
            assign slot_bus[e*2 +: 2]      = r_slot;

            // Readiness
            wire source_done = r_data_in | r_src_err;

            assign read_ready[e]   = r_valid & r_hit & ~r_src_err & ~r_fetched & ~blocked[e];
            assign miss_ready[e]   = r_valid & ~r_hit & ~r_src_err & ~r_fetched & ~blocked[e];
            assign write_ready[e]  = r_valid & r_dst_known & ~r_dst_err & source_done & ~blocked[e];
            assign retire_ready[e] = r_valid & r_dst_known & r_dst_err & source_done;
        end
    endgenerate

    // ========================================================================
    // Selected fields
    // ========================================================================

    integer s;

    always @* begin
        granted_read_loc      = 16'd0;
        granted_miss_line     = 39'd0;
        granted_miss_gen      = 1'b0;
        granted_write_loc     = 16'd0;
        granted_write_zero    = 1'b0;
        granted_retire_slot   = 2'd0;
        granted_retire_failed = 1'b0;
        for (s = 0; s < N; s = s + 1) begin
            granted_read_loc      = granted_read_loc | ({16{read_grant[s]}} & src_loc_bus[s*16 +: 16]);
            granted_miss_line     = granted_miss_line | ({39{miss_select[s]}} & src_bus[s*39 +: 39]);
            granted_miss_gen      = granted_miss_gen | (miss_select[s] & gen[s]);
            granted_write_loc     = granted_write_loc | ({16{write_grant[s]}} & dst_loc_bus[s*16 +: 16]);
            granted_write_zero    = granted_write_zero | (write_grant[s] & src_err[s]);
            granted_retire_slot   = granted_retire_slot | ({2{retiring[s]}} & slot_bus[s*2 +: 2]);
            granted_retire_failed = granted_retire_failed | (retiring[s] & (failed[s] | src_err[s] | entry_dst_err[s]));
        end
    end

endmodule
