module gse_drain (
    input clk,
    input rst_n,
    input drain_mode,
    input credit_ok,
    output drain_issue,
    output reads_done,
    output reg dr_valid,
    output reg [7:0] dr_addr,
    input head_valid,
    input [767:0] head_data,
    output drain_pop,
    output drain_busy,
    output reg drn_valid_q,
    output reg [10:0] drn_index,
    output reg [95:0] drn_data,
    input drn_ready
);

// read sequencer
reg [8:0] read_count;

assign drain_issue = drain_mode & ~read_count[8] & credit_ok;
assign reads_done = read_count[8];

always @(posedge clk) begin
    if (!rst_n || !drain_mode)
        read_count <= 9'd0;
    else if (drain_issue)
        read_count <= read_count + 9'd1;
end

always @(posedge clk) begin
    if (!rst_n)
        dr_valid <= 1'b0;
    else
        dr_valid <= drain_issue;
end

always @(posedge clk) begin
    if (drain_issue)
        dr_addr <= read_count[7:0];
end

// drain buffer
// The whole head moves into a buffer of its own at the drain's pop, and the serializer reads the buffer, so that no
// path crosses the spine from a lane's select through its head multiplexers to the drain's registers at the east
// end (lane 3's select to u_drain.drn_data at -225.5 ps in run pd-top-22's sign-off). Each lane's part of the buffer
// loads from its own head, and the next head moves in at the edge that takes the buffer's eighth node, so the drain
// still sends one node a cycle.
// The buffer shifts down by one node at each take, so the serializer always reads its lowest node and no select
// reaches the buffer's bits. Read through a one-hot lane select and an AND-OR, the select's fan-out crossed the
// spine west to the AND gates beside each lane's buffer bits and the gated value crossed back east, twice in one
// cycle: the worst setup path of run pd-top-25's sign-off (-89.2 ps at SS, u_drain.lane[2] to u_drain.drn_data[70]).
// Every path into the buffer now runs from one node to the next or from a lane's head, and the only path to the
// output stage starts at the lowest node's register.
reg [767:0] buffer;
reg buffer_valid;

// serializer, node 8a+s for s = 0 to 7
// drn_ready comes late in the cycle, so it only holds the output register, moves the spare node and counts the
// index. Nodes leave the buffer on registered state alone: a node taken while the output waits goes to the spare
// register, and the buffer is not read again until the spare is empty. The one-hot lane count marks the eighth node.
reg [7:0] lane;
reg spare_valid;
reg [95:0] spare_data;
wire [95:0] lane_value = buffer[95:0];

wire take = buffer_valid & ~spare_valid;
wire last = take & lane[7];
wire output_free = ~drn_valid_q | drn_ready;

assign drain_pop = head_valid & (~buffer_valid | last);
assign drain_busy = drn_valid_q | spare_valid | buffer_valid;

always @(posedge clk) begin
    if (!rst_n) begin
        buffer_valid <= 1'b0;
        lane <= 8'd1;
        spare_valid <= 1'b0;
        // drn_valid_q is left out of the reset
    end else begin
        buffer_valid <= drain_pop | (buffer_valid & ~last);
        if (take)
            lane <= {lane[6:0], lane[7]};
        spare_valid <= ~output_free & (spare_valid | take);
        if (output_free)
            drn_valid_q <= spare_valid | take;
    end
end

// nodes 0 to 6 take the next node at each take; node 7 changes only at a pop, since nothing is read from it again
// before the next head moves in
always @(posedge clk) begin
    if (drain_pop)
        buffer <= head_data;
    else if (take)
        buffer[671:0] <= buffer[767:96];
end

// output data for drn_ready high and for drn_ready low, and the count, kept apart from the pin's cone in synthesis
// as in the output FIFO, so that the pin drives only the final select of each output bit
(* keep *) wire [95:0] data_if_ready = spare_valid ? spare_data : lane_value;
(* keep *) wire [95:0] data_if_not = drn_valid_q ? drn_data : data_if_ready;
(* keep *) wire [10:0] next_index = drn_index + 11'd1;

always @(posedge clk) begin
    if (take)
        spare_data <= lane_value;
    drn_data <= drn_ready ? data_if_ready : data_if_not;
end

// node index, from 0 since nodes leave in ascending order; it wraps to 0 at the end of every drain
always @(posedge clk) begin
    if (!rst_n)
        drn_index <= 11'd0;
    else if (drn_valid_q && drn_ready)
        drn_index <= next_index;
end

endmodule
