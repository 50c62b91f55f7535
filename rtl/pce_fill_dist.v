// ============================================================================
// pce_fill_dist.v
// Shared fill buffer and lane fill outputs
// ============================================================================

module pce_fill_dist (
    input               clk,
    input               reset,
    input               live,
    input               scan_en,

    input               mesh_fill_valid,
    input      [255:0]  mesh_fill_data,
    input      [9:0]    mesh_fill_tag,
    output reg          mesh_fill_credit,

    output     [3:0]    fill_valid,
    output     [1023:0] fill_data,
    output     [23:0]   fill_entry,
    output     [3:0]    fill_gen,
    output     [3:0]    fill_beat,
    input      [3:0]    fill_credit
);

    // ------------------------------------------------------------------------
    // Fill input register
    // ------------------------------------------------------------------------

    reg         input_valid;
    reg [9:0]   input_tag;
    reg [255:0] input_data;
    wire        input_clk;

    always @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= live & mesh_fill_valid;
    end

    always @(posedge clk) begin
        input_tag <= mesh_fill_tag;
    end

    pce_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (reset | mesh_fill_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= mesh_fill_data;
    end

    // ------------------------------------------------------------------------
    // Buffer allocation
    // ------------------------------------------------------------------------

    // A beat in the input register always finds a free entry, because beats
    // held here and in the input register never exceed the 8 credits.
    reg  [7:0] free;
    reg  [2:0] alloc_index;
    wire [7:0] write = {8{input_valid}} & (8'd1 << alloc_index);
    wire [7:0] released;

    integer i;
    always @(*) begin
        alloc_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (free[i])
                alloc_index = i[2:0];
        end
    end

    always @(posedge clk) begin
        if (reset)
            free <= 8'hff;
        else
            free <= (free & ~write) | released;
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------

    wire [2047:0] buffer_data;
    wire [63:0]   buffer_meta;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_buffer
            wire        entry_clk;
            reg [255:0] data_q;
            reg [7:0]   meta_q;

            pce_clock_gate u_gate (
                .clk       (clk),
                .enable    (reset | write[k]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            // Beat data has no reset because it is never read before it is written.
            always @(posedge entry_clk) begin
                data_q <= input_data;
            end

            always @(posedge entry_clk) begin
                if (reset)
                    meta_q <= 8'd0;
                else
                    meta_q <= input_tag[7:0];
            end

            assign buffer_data[256*k +: 256] = data_q;
            assign buffer_meta[8*k +: 8]     = meta_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Per-lane index queues and lane credits
    // ------------------------------------------------------------------------

    wire [3:0]  send;
    wire [3:0]  ready;
    wire [11:0] lane_head;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_lane
            wire        queue_clk;
            wire        push = input_valid & (input_tag[9:8] == q);
            reg  [23:0] queue_q;
            reg  [2:0]  write_pointer;
            reg  [2:0]  read_pointer;
            reg  [3:0]  count;
            reg         credit_in;
            reg  [1:0]  lane_credit;
            integer     w;

            // Index queue
            pce_clock_gate u_queue_gate (
                .clk       (clk),
                .enable    (reset | push),
                .scan_en   (scan_en),
                .gated_clk (queue_clk)
            );

            always @(posedge queue_clk) begin
                if (reset)
                    queue_q <= 24'd0;
                else begin
                    for (w = 0; w < 8; w = w + 1) begin
                        if (write_pointer == w[2:0])
                            queue_q[3*w +: 3] <= alloc_index;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    write_pointer <= 3'd0;
                    read_pointer  <= 3'd0;
                    count         <= 4'd0;
                end else begin
                    if (push)
                        write_pointer <= write_pointer + 3'd1;
                    if (send[q])
                        read_pointer <= read_pointer + 3'd1;
                    count <= count + {3'd0, push} - {3'd0, send[q]};
                end
            end

            // Lane fill credits
            always @(posedge clk) begin
                if (reset) begin
                    credit_in   <= 1'b0;
                    lane_credit <= 2'd2;
                end else begin
                    credit_in   <= fill_credit[q];
                    lane_credit <= lane_credit + {1'b0, credit_in} - {1'b0, send[q]};
                end
            end

            assign ready[q]           = (count != 4'd0) & (lane_credit != 2'd0);
            assign lane_head[3*q +: 3] = queue_q[3*read_pointer +: 3];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane arbitration
    // ------------------------------------------------------------------------

    // Only lanes that hold a lane credit take part, so a lane that has stopped
    // taking beats never holds up the others.
    reg  [1:0] last_lane;
    reg  [1:0] grant_lane;
    reg        grant_valid;
    reg  [1:0] candidate;

    integer offset;
    always @(*) begin
        grant_valid = 1'b0;
        grant_lane  = 2'd0;
        candidate   = 2'd0;
        for (offset = 4; offset >= 1; offset = offset - 1) begin
            candidate = last_lane + offset[1:0];
            if (ready[candidate]) begin
                grant_valid = 1'b1;
                grant_lane  = candidate;
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            last_lane <= 2'd3;
        else if (grant_valid)
            last_lane <= grant_lane;
    end

    assign send = {4{grant_valid}} & (4'd1 << grant_lane);

    // ------------------------------------------------------------------------
    // Shared read port
    // ------------------------------------------------------------------------

    wire [2:0] read_index = lane_head[3*grant_lane +: 3];

    assign released = {8{grant_valid}} & (8'd1 << read_index);

    // The grant is registered before the read, so the arbiter and the wide
    // read mux fall in different cycles. A released entry can be written
    // again at the end of the read cycle at the earliest, after it is read.
    reg  [3:0]   send_q;

    always @(posedge clk) begin
        if (reset)
            send_q <= 4'd0;
        else
            send_q <= send;
    end

    // Eight copies of the registered read index, one for each 32-bit slice
    // of the read data, because a single index to all 264 multiplexers
    // became a chain of placement buffers that missed setup at the far
    // lanes' output registers. The keep attribute stops synthesis from
    // merging the copies.
    wire [255:0] read_data;
    wire [7:0]   read_meta;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_read
            reg [2:0] index_q;

            (* keep *)
            always @(posedge clk) begin
                index_q <= read_index;
            end

            assign read_data[32*slice +: 32] = buffer_data[256*index_q + 32*slice +: 32];

            if (slice == 0) begin : g_meta
                assign read_meta = buffer_meta[8*index_q +: 8];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane output registers
    // ------------------------------------------------------------------------

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_output
            wire        output_clk;
            reg         valid_q;
            reg [255:0] data_q;
            reg [7:0]   meta_q;

            pce_clock_gate u_output_gate (
                .clk       (clk),
                .enable    (reset | send_q[q]),
                .scan_en   (scan_en),
                .gated_clk (output_clk)
            );

            always @(posedge clk) begin
                if (reset)
                    valid_q <= 1'b0;
                else
                    valid_q <= send_q[q];
            end

            always @(posedge output_clk) begin
                data_q <= read_data;
            end

            always @(posedge output_clk) begin
                if (reset)
                    meta_q <= 8'd0;
                else
                    meta_q <= read_meta;
            end

            assign fill_valid[q]           = valid_q;
            assign fill_data[256*q +: 256] = data_q;
            assign fill_entry[6*q +: 6]    = meta_q[7:2];
            assign fill_gen[q]             = meta_q[1];
            assign fill_beat[q]            = meta_q[0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Mesh fill credit return
    // ------------------------------------------------------------------------

    // A beat that leaves takes the pulse of the next cycle, and the 8 credits
    // owed from reset wait behind it. At most one beat leaves a cycle, so no
    // count of returned beats is needed.
    reg  [3:0] initial_credits;
    wire       initial_owed = initial_credits != 4'd0;
    wire       credit_send  = live & (initial_owed | grant_valid);

    always @(posedge clk) begin
        if (reset) begin
            initial_credits  <= 4'd8;
            mesh_fill_credit <= 1'b0;
        end else begin
            if (live & initial_owed & ~grant_valid)
                initial_credits <= initial_credits - 4'd1;
            mesh_fill_credit <= credit_send;
        end
    end

endmodule
