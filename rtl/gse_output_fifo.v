module gse_output_fifo (
    input clk,
    input rst_n,
    input label_rst_n,
    input [7:0] lane_rst_n,
    input scan_en,
    input write_valid,
    input [7:0] write_lanes,
    input write_final,
    input write_whole,
    input [767:0] write_data,
    input [87:0] write_index,
    input [7:0] write_color,
    input [31:0] write_tag,
    input issue_take,
    input drain_mode,
    input drain_pop,
    input gat_ready,
    output credit_ok,
    output empty,
    output [767:0] head_data,
    output [87:0] head_index,
    output [7:0] head_color,
    output [31:0] head_tag,
    output head_gather_valid,
    output head_drain_valid
);

wire arrive_whole = write_valid & write_whole;
wire arrive_final = write_valid & write_final;

// head control, one copy for each lane and one for the label
// Each copy stands with the registers that it loads, so gat_ready and drain_pop drive one load enable a lane
// instead of all 896 head registers. The copies have the same reset and next state, so they always agree.
wire [8:0] copy_rst_n = {label_rst_n, lane_rst_n};
wire [8:0] load_if_ready;
wire [8:0] load_if_not;
wire [8:0] stored_any;
wire [8:0] gather_valid;
wire [8:0] drain_valid;
wire [62:0] write_slot;
wire [62:0] read_slot;
wire [26:0] stored;

genvar c;
generate
    for (c = 0; c < 9; c = c + 1) begin : g_control
        (* keep *) reg [6:0] write_slot_q;
        (* keep *) reg [6:0] read_slot_q;
        (* keep *) reg [2:0] stored_q;
        (* keep *) reg gather_valid_q;
        (* keep *) reg drain_valid_q;

        // gat_ready comes late in the cycle. Every next state is formed for gat_ready high and for gat_ready low,
        // and the keep attributes hold those terms apart in synthesis, so that the pin only drives the final
        // selects.
        wire head_open = ~(gather_valid_q | drain_valid_q) | drain_pop;
        wire load_when_ready = head_open | gather_valid_q;
        wire any = stored_q != 3'd0;
        wire commit_if_load = arrive_final & ~(arrive_whole & ~any);
        wire commit_if_hold = arrive_final;
        wire [6:0] write_slot_turned = {write_slot_q[5:0], write_slot_q[6]};
        wire [6:0] read_slot_turned = {read_slot_q[5:0], read_slot_q[6]};
        (* keep *) wire [6:0] write_slot_if_load = commit_if_load ? write_slot_turned : write_slot_q;
        (* keep *) wire [6:0] write_slot_if_hold = commit_if_hold ? write_slot_turned : write_slot_q;
        (* keep *) wire [6:0] read_slot_if_load = any ? read_slot_turned : read_slot_q;
        (* keep *) wire [2:0] stored_if_load = stored_q + {2'd0, commit_if_load} - {2'd0, any};
        (* keep *) wire [2:0] stored_if_hold = stored_q + {2'd0, commit_if_hold};
        (* keep *) wire next_if_load = any | arrive_whole;
        wire [17:0] state_if_load = {next_if_load, write_slot_if_load, stored_if_load, read_slot_if_load};
        wire [17:0] state_if_hold = {1'b1, write_slot_if_hold, stored_if_hold, read_slot_q};
        (* keep *) wire [17:0] state_if_ready = load_when_ready ? state_if_load : state_if_hold;
        (* keep *) wire [17:0] state_if_not = head_open ? state_if_load : state_if_hold;
        wire [17:0] state_next = gat_ready ? state_if_ready : state_if_not;

        always @(posedge clk) begin
            if (!copy_rst_n[c]) begin
                gather_valid_q <= 1'b0;
                drain_valid_q <= 1'b0;
                write_slot_q <= 7'd1;
                read_slot_q <= 7'd1;
                stored_q <= 3'd0;
            end else begin
                gather_valid_q <= state_next[17] & ~drain_mode;
                drain_valid_q <= state_next[17] & drain_mode;
                write_slot_q <= state_next[16:10];
                stored_q <= state_next[9:7];
                read_slot_q <= state_next[6:0];
            end
        end

        assign load_if_ready[c] = load_when_ready;
        assign load_if_not[c] = head_open;
        assign stored_any[c] = any;
        assign gather_valid[c] = gather_valid_q;
        assign drain_valid[c] = drain_valid_q;
        assign write_slot[7*c +: 7] = write_slot_q;
        assign read_slot[7*c +: 7] = read_slot_q;
        assign stored[3*c +: 3] = stored_q;
    end
endgenerate

// every lane's copy agrees with the label's once all of them have left reset
integer check;

always @(posedge clk) begin
    if (&copy_rst_n) begin
        for (check = 0; check < 8; check = check + 1) begin
            assert (write_slot[7*check +: 7] == write_slot[56 +: 7]);
            assert (read_slot[7*check +: 7] == read_slot[56 +: 7]);
            assert (stored[3*check +: 3] == stored[24 +: 3]);
            assert (gather_valid[check] == gather_valid[8]);
            assert (drain_valid[check] == drain_valid[8]);
        end
    end
end

// entries behind the head register
// Every arriving round is written into the tail entry, also when it goes straight to the head,
// so that the entry clock enables do not depend on gat_ready. The tail entry is free whenever
// a round is in flight, because credits are taken when a record is issued.
wire [5375:0] entry_data;
wire [895:0] entry_label;

genvar e;
genvar p;
generate
    for (e = 0; e < 7; e = e + 1) begin : g_entry
        wire label_clock;
        reg [127:0] label;

        clock_gate u_gate_label (
            .clk(clk),
            .enable((write_valid & write_slot[7*8 + e]) | ~label_rst_n),
            .test_enable(scan_en),
            .gclk(label_clock)
        );

        always @(posedge label_clock) begin
            label <= {write_tag, write_color, write_index};
        end

        assign entry_label[128*e +: 128] = label;

        for (p = 0; p < 8; p = p + 1) begin : g_lane
            wire lane_clock;
            reg [95:0] value;

            clock_gate u_gate_lane (
                .clk(clk),
                .enable((write_valid & write_slot[7*p + e] & write_lanes[p]) | ~lane_rst_n[p]),
                .test_enable(scan_en),
                .gclk(lane_clock)
            );

            always @(posedge lane_clock) begin
                value <= write_data[96*p +: 96];
            end

            assign entry_data[768*e + 96*p +: 96] = value;
        end
    end
endgenerate

// oldest stored entry, read for each lane by its own copy of the read slot
reg [767:0] read_data;
reg [87:0] read_index;
reg [39:0] read_label;
integer k;
integer q;

always @* begin
    read_data = 768'd0;
    read_index = 88'd0;
    read_label = 40'd0;
    for (q = 0; q < 8; q = q + 1) begin
        for (k = 0; k < 7; k = k + 1) begin
            if (read_slot[7*q + k]) begin
                read_data[96*q +: 96] = read_data[96*q +: 96] | entry_data[768*k + 96*q +: 96];
                read_index[11*q +: 11] = read_index[11*q +: 11] | entry_label[128*k + 11*q +: 11];
            end
        end
    end
    for (k = 0; k < 7; k = k + 1) begin
        if (read_slot[7*8 + k])
            read_label = read_label | entry_label[128*k + 88 +: 40];
    end
end

// head register, loaded by lane
// The next value is formed for gat_ready high and for gat_ready low, and the keep attributes hold the two apart in
// synthesis, so that the pin drives only the final select of each head bit.
genvar h;
generate
    for (h = 0; h < 8; h = h + 1) begin : g_head
        reg [106:0] head;
        wire [106:0] fill = stored_any[h] ? {read_index[11*h +: 11], read_data[96*h +: 96]}
            : {write_index[11*h +: 11], write_data[96*h +: 96]};
        (* keep *) wire [106:0] next_if_ready = load_if_ready[h] ? fill : head;
        (* keep *) wire [106:0] next_if_not = load_if_not[h] ? fill : head;

        always @(posedge clk) begin
            head <= gat_ready ? next_if_ready : next_if_not;
        end

        assign head_data[96*h +: 96] = head[95:0];
        assign head_index[11*h +: 11] = head[106:96];
    end
endgenerate

reg [39:0] head_label;
wire [39:0] label_fill = stored_any[8] ? read_label : {write_tag, write_color};
(* keep *) wire [39:0] label_if_ready = load_if_ready[8] ? label_fill : head_label;
(* keep *) wire [39:0] label_if_not = load_if_not[8] ? label_fill : head_label;

always @(posedge clk) begin
    head_label <= gat_ready ? label_if_ready : label_if_not;
end

assign {head_tag, head_color} = head_label;

assign head_gather_valid = gather_valid[8];
assign head_drain_valid = drain_valid[8];

// credits
reg [3:0] used;
(* keep *) wire [3:0] used_taken = used + {3'd0, issue_take};
(* keep *) wire [3:0] used_if_pop = used_taken - 4'd1;
wire pop = (gather_valid[8] & gat_ready) | drain_pop;

always @(posedge clk) begin
    if (!rst_n)
        used <= 4'd0;
    else
        used <= pop ? used_if_pop : used_taken;
end

assign credit_ok = ~used[3];
assign empty = used == 4'd0;

endmodule
