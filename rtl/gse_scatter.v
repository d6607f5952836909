module gse_scatter (
    input clk,
    input rst_n,
    input [7:0] lane_rst_n,
    input scan_en,
    input [767:0] sca_data,
    input [87:0] sca_index,
    input sca_valid,
    output sca_ready_q,
    input stream_open_next,
    input count_load,
    input [23:0] count,
    output reg [7:0] sc_valid,
    output [87:0] sc_index,
    output [767:0] sc_data,
    input [7:0] sc_ready,
    output done
);

// port register
reg ready_q;
reg port_valid;
reg [87:0] port_index;
reg [767:0] port_data;
reg [23:0] remaining;

assign sca_ready_q = ready_q;

wire sca_fire = sca_valid & ready_q;

// The port register is loaded whenever ready is high, so ready may only be high while the
// skid register is empty: the beat in the port register then always has a place to go.
reg skid_valid;
wire broadcast_free = &(~sc_valid | sc_ready);
wire broadcast_load = broadcast_free & (skid_valid | port_valid);
wire skid_load = port_valid & (broadcast_free ? skid_valid : ~skid_valid);
wire port_move = port_valid & (broadcast_free | ~skid_valid);
wire skid_next = skid_load | (skid_valid & ~broadcast_free);

// sca_valid arrives late in the cycle, so ready and count are formed for both outcomes and kept apart from the
// pin's cone in synthesis
(* keep *) wire ready_if_taken = stream_open_next & (remaining != 24'd1) & ~skid_next;
(* keep *) wire ready_if_not = stream_open_next & (remaining != 24'd0) & ~skid_next;
(* keep *) wire [23:0] remaining_if_taken = remaining - 24'd1;
(* keep *) wire [23:0] remaining_if_not = count_load ? count : remaining;

// ready, one copy for each lane's port register, formed in the lane below
// A single ready register loaded the 856 port registers across the die. Every copy has the same reset and next
// state as ready_q, so they always agree.
reg [7:0] lane_ready_q;
integer l;

always @(posedge clk) begin
    if (rst_n)
        assert (lane_ready_q == {8{ready_q}});
end

always @(posedge clk) begin
    for (l = 0; l < 8; l = l + 1) begin
        if (lane_ready_q[l]) begin
            port_index[11*l +: 11] <= sca_index[11*l +: 11];
            port_data[96*l +: 96] <= sca_data[96*l +: 96];
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        ready_q <= 1'b0;
        port_valid <= 1'b0;
        skid_valid <= 1'b0;
        sc_valid <= 8'd0;
        remaining <= 24'd0;
    end else begin
        ready_q <= sca_fire ? ready_if_taken : ready_if_not;
        if (ready_q)
            port_valid <= sca_valid;
        else if (port_move)
            port_valid <= 1'b0;
        skid_valid <= skid_next;
        sc_valid <= broadcast_load ? 8'hff : sc_valid & ~sc_ready;
        remaining <= sca_fire ? remaining_if_taken : remaining_if_not;
    end
end

// skid and broadcast registers, one clock gate per lane
// Each lane keeps its own copy of the slices' valid bits, so that it forms its broadcast handshake from the slices'
// sc_ready pins directly. From one shared AND of the eight pins near the centre, the handshake crossed the spine twice
// in a cycle to reach the lanes' clock gates (-280.8 ps from u_slice_0 on pd-top-11's global route). Every copy has
// the same reset and next state as sc_valid, so they always agree.
genvar p;
generate
    for (p = 0; p < 8; p = p + 1) begin : g_lane
        wire skid_clock;
        wire broadcast_clock;
        reg [106:0] skid;
        reg [106:0] beat;
        (* keep *) reg [7:0] slice_valid;
        wire lane_free = &(~slice_valid | sc_ready);
        wire lane_broadcast = lane_free & (skid_valid | port_valid);
        wire lane_skid = port_valid & (lane_free ? skid_valid : ~skid_valid);
        wire lane_skid_next = lane_skid | (skid_valid & ~lane_free);

        // The lane's ready copy is formed from the lane's own handshake too, since the shared one reached the
        // copies across the die (-171.5 ps from u_slice_0 to lane_ready_q[7] on pd-top-13's placement).
        (* keep *) wire lane_ready_if_taken = stream_open_next & (remaining != 24'd1) & ~lane_skid_next;
        (* keep *) wire lane_ready_if_not = stream_open_next & (remaining != 24'd0) & ~lane_skid_next;
        (* keep *) wire lane_ready_if_valid = lane_ready_q[p] ? lane_ready_if_taken : lane_ready_if_not;

        (* keep *)
        always @(posedge clk) begin
            if (!rst_n)
                lane_ready_q[p] <= 1'b0;
            else
                lane_ready_q[p] <= sca_valid ? lane_ready_if_valid : lane_ready_if_not;
        end

        always @(posedge clk) begin
            if (!rst_n)
                slice_valid <= 8'd0;
            else
                slice_valid <= lane_broadcast ? 8'hff : slice_valid & ~sc_ready;
        end

        always @(posedge clk) begin
            if (rst_n)
                assert (slice_valid == sc_valid);
        end

        clock_gate u_gate_skid (
            .clk(clk),
            .enable(lane_skid | ~lane_rst_n[p]),
            .test_enable(scan_en),
            .gclk(skid_clock)
        );

        clock_gate u_gate_broadcast (
            .clk(clk),
            .enable(lane_broadcast | ~lane_rst_n[p]),
            .test_enable(scan_en),
            .gclk(broadcast_clock)
        );

        always @(posedge skid_clock) begin
            skid <= {port_index[11*p +: 11], port_data[96*p +: 96]};
        end

        always @(posedge broadcast_clock) begin
            beat <= skid_valid ? skid : {port_index[11*p +: 11], port_data[96*p +: 96]};
        end

        assign sc_index[11*p +: 11] = beat[106:96];
        assign sc_data[96*p +: 96] = beat[95:0];
    end
endgenerate

assign done = (remaining == 24'd0) & ~port_valid & ~skid_valid & ~(|sc_valid);

endmodule
