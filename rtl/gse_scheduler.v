module gse_scheduler (
    input clk,
    input rst_n,
    input [127:0] rec_data,
    input rec_valid,
    output rec_ready_q,
    input stream_open_next,
    input count_load,
    input [23:0] count,
    input credit_ok,
    output rec_fire,
    output issue_record,
    output reg gi_valid,
    output reg [7:0] gi_lanes,
    output reg [87:0] gi_index,
    output reg [7:0] issue_color,
    output reg [31:0] issue_tag,
    output reg issue_final,
    output reg issue_whole,
    output idle
);

// lanes of the next round: a lane goes unless an earlier pending lane names the same slice
function [7:0] round_lanes;
    input [87:0] index;
    input [7:0] pending;
    integer p;
    integer q;
    begin
        round_lanes = pending;
        for (p = 1; p < 8; p = p + 1) begin
            for (q = 0; q < p; q = q + 1) begin
                if (pending[q] && index[11*q +: 3] == index[11*p +: 3])
                    round_lanes[p] = 1'b0;
            end
        end
    end
endfunction

function [7:0] lowest_one;
    input [7:0] bits;
    begin
        lowest_one = bits & (~bits + 8'd1);
    end
endfunction

// window
reg [7:0] slot_valid;
reg [1023:0] slot_record;
reg [63:0] older;
reg [31:0] pass_count;
reg [7:0] free_slot;
reg ready_q;
reg [23:0] remaining;
reg [7:0] current_color;
reg round_active;
reg [7:0] round_left;

assign rec_ready_q = ready_q;
assign rec_fire = rec_valid & ready_q;

wire [7:0] insert = free_slot & {8{ready_q}};

// per-slot lanes of the first round and color matches
wire [63:0] slot_lanes;
wire [63:0] color_equal;
wire [7:0] pass_full;

genvar i;
genvar j;
generate
    for (i = 0; i < 8; i = i + 1) begin : g_slot
        assign slot_lanes[8*i +: 8] = round_lanes(slot_record[128*i +: 88], 8'hff);
        assign pass_full[i] = pass_count[4*i+3];
        for (j = 0; j < 8; j = j + 1) begin : g_pair
            assign color_equal[8*i+j] = slot_record[128*i+88 +: 8] == slot_record[128*j+88 +: 8];
        end
    end
endgenerate

// oldest record of the effective color
reg [7:0] match_current;
reg [7:0] oldest;
reg [7:0] oldest_color;
reg [7:0] same_as_oldest;
reg [7:0] eligible;
reg [7:0] pick;
reg [7:0] passed;
reg use_current;
reg [7:0] effective_color;
reg [127:0] picked_record;
reg [7:0] picked_lanes;
integer m;
integer n;
integer row;
integer column;
integer slot;

always @* begin
    for (m = 0; m < 8; m = m + 1) begin
        match_current[m] = slot_valid[m] && slot_record[128*m+88 +: 8] == current_color;
        oldest[m] = slot_valid[m];
        for (n = 0; n < 8; n = n + 1) begin
            if (slot_valid[n] && older[8*n+m])
                oldest[m] = 1'b0;
        end
    end

    oldest_color = 8'd0;
    for (m = 0; m < 8; m = m + 1) begin
        if (oldest[m])
            oldest_color = oldest_color | slot_record[128*m+88 +: 8];
    end

    for (m = 0; m < 8; m = m + 1) begin
        same_as_oldest[m] = 1'b0;
        for (n = 0; n < 8; n = n + 1) begin
            if (oldest[n] && color_equal[8*m+n])
                same_as_oldest[m] = slot_valid[m];
        end
    end

    use_current = (|match_current) & ~(|(oldest & pass_full));
    eligible = use_current ? match_current : same_as_oldest;
    effective_color = use_current ? current_color : oldest_color;

    for (m = 0; m < 8; m = m + 1) begin
        pick[m] = eligible[m];
        passed[m] = 1'b0;
        for (n = 0; n < 8; n = n + 1) begin
            if (eligible[n] && older[8*n+m])
                pick[m] = 1'b0;
        end
    end

    for (m = 0; m < 8; m = m + 1) begin
        for (n = 0; n < 8; n = n + 1) begin
            if (pick[n] && older[8*m+n])
                passed[m] = 1'b1;
        end
    end

    picked_record = 128'd0;
    picked_lanes = 8'd0;
    for (m = 0; m < 8; m = m + 1) begin
        if (pick[m]) begin
            picked_record = picked_record | slot_record[128*m +: 128];
            picked_lanes = picked_lanes | slot_lanes[8*m +: 8];
        end
    end
end

assign issue_record = (|eligible) & credit_ok & ~round_active;

wire [7:0] next_round = round_lanes(gi_index, round_left);
wire round_last = (round_left & ~next_round) == 8'd0;

// free slot, ready and count for the next cycle, with and without a record at this edge
// rec_valid arrives late in the cycle. Both outcomes are formed from registers, and the keep attributes stop
// synthesis from merging them back into the pin's cone, so that the pin only drives the final selects.
// A slot issued at this edge is reused one cycle later.
(* keep *) wire [7:0] slot_kept = slot_valid & ~(pick & {8{issue_record}});
(* keep *) wire [7:0] free_if_taken = lowest_one(~slot_valid & ~free_slot);
(* keep *) wire [7:0] free_if_not = lowest_one(~slot_valid);
(* keep *) wire ready_if_taken = stream_open_next & (remaining != 24'd1) & (|(~slot_valid & ~free_slot));
(* keep *) wire ready_if_not = stream_open_next & (remaining != 24'd0) & (|(~slot_valid));
(* keep *) wire [23:0] remaining_if_taken = remaining - 24'd1;
(* keep *) wire [23:0] remaining_if_not = count_load ? count : remaining;

always @(posedge clk) begin
    if (!rst_n) begin
        slot_valid <= 8'd0;
        older <= 64'd0;
        pass_count <= 32'd0;
        free_slot <= 8'd1;
        ready_q <= 1'b0;
        remaining <= 24'd0;
        current_color <= 8'd0;
    end else begin
        slot_valid <= slot_kept | (insert & {8{rec_valid}});
        free_slot <= rec_fire ? free_if_taken : free_if_not;
        ready_q <= rec_fire ? ready_if_taken : ready_if_not;
        remaining <= rec_fire ? remaining_if_taken : remaining_if_not;

        if (|slot_valid)
            current_color <= effective_color;

        for (row = 0; row < 8; row = row + 1) begin
            if (insert[row])
                pass_count[4*row +: 4] <= 4'd0;
            else if (issue_record && passed[row] && !pass_full[row])
                pass_count[4*row +: 4] <= pass_count[4*row +: 4] + 4'd1;

            for (column = 0; column < 8; column = column + 1) begin
                if (insert[row])
                    older[8*row+column] <= 1'b0;
                else if (insert[column])
                    older[8*row+column] <= 1'b1;
            end
        end
    end
end

always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
        if (insert[slot])
            slot_record[128*slot +: 128] <= rec_data;
    end
end

// issue register and rounds
always @(posedge clk) begin
    if (!rst_n) begin
        gi_valid <= 1'b0;
        round_active <= 1'b0;
    end else begin
        gi_valid <= issue_record | round_active;
        if (issue_record)
            round_active <= picked_lanes != 8'hff;
        else if (round_active)
            round_active <= ~round_last;
    end
end

always @(posedge clk) begin
    if (issue_record) begin
        gi_lanes <= picked_lanes;
        gi_index <= picked_record[87:0];
        issue_color <= picked_record[95:88];
        issue_tag <= picked_record[127:96];
        issue_final <= picked_lanes == 8'hff;
        issue_whole <= picked_lanes == 8'hff;
        round_left <= ~picked_lanes;
    end else if (round_active) begin
        gi_lanes <= next_round;
        issue_final <= round_last;
        issue_whole <= 1'b0;
        round_left <= round_left & ~next_round;
    end
end

assign idle = ~(|slot_valid) & ~round_active & ~gi_valid;

endmodule
