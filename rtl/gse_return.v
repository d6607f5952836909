module gse_return (
    input clk,
    input rst_n,
    input [7:0] input_rst_n,
    input scan_en,
    input gi_valid,
    input [7:0] gi_lanes,
    input [87:0] gi_index,
    input [7:0] issue_color,
    input [31:0] issue_tag,
    input issue_final,
    input issue_whole,
    input dr_valid,
    input [7:0] dr_addr,
    input [7:0] ret_valid,
    input [767:0] ret_data,
    output reg write_valid,
    output reg [7:0] write_lanes,
    output reg write_final,
    output reg write_whole,
    output reg [87:0] write_index,
    output reg [7:0] write_color,
    output reg [31:0] write_tag,
    output reg [767:0] write_data,
    output busy
);

// round information beside the slices, edges 3 to 5
reg [2:0] stage_valid;
reg [9:0] flags_b;
reg [9:0] flags_c;
reg [9:0] flags_d;
reg [87:0] index_b;
reg [87:0] index_c;
reg [87:0] index_d;
reg [39:0] label_b;
reg [39:0] label_c;
reg [39:0] label_d;
reg drain_b;
reg drain_c;
reg drain_d;

always @(posedge clk) begin
    if (!rst_n) begin
        stage_valid <= 3'd0;
        write_valid <= 1'b0;
    end else begin
        stage_valid <= {stage_valid[1:0], gi_valid | dr_valid};
        write_valid <= stage_valid[2];
    end
end

always @(posedge clk) begin
    flags_b <= dr_valid ? 10'h3ff : {issue_whole, issue_final, gi_lanes};
    index_b <= dr_valid ? {80'd0, dr_addr} : gi_index;
    label_b <= {issue_tag, issue_color};
    drain_b <= dr_valid;
    flags_c <= flags_b;
    index_c <= index_b;
    label_c <= label_b;
    drain_c <= drain_b;
    flags_d <= flags_c;
    index_d <= index_c;
    label_d <= label_c;
    drain_d <= drain_c;
end

// lane selects, decoded a cycle ahead of the crossbar
reg [63:0] lane_select;
wire [63:0] select_next;

genvar lane;
genvar slice;
generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            localparam [2:0] SLICE = slice;
            localparam [0:0] OWN = lane == slice;
            assign select_next[8*lane+slice] = drain_d ? OWN : index_d[11*lane +: 3] == SLICE;
        end
    end
endgenerate

always @(posedge clk) begin
    write_lanes <= flags_d[7:0];
    write_final <= flags_d[8];
    write_whole <= flags_d[9];
    write_index <= index_d;
    write_color <= label_d[7:0];
    write_tag <= label_d[39:8];
    lane_select <= select_next;
end

// crossbar input registers, one per slice, clocked only when the slice returns data
wire [767:0] slice_return;

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_input
        wire return_clock;
        reg [95:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(ret_valid[g] | ~input_rst_n[g]),
            .test_enable(scan_en),
            .gclk(return_clock)
        );

        always @(posedge return_clock) begin
            value <= ret_data[96*g +: 96];
        end

        assign slice_return[96*g +: 96] = value;
    end
endgenerate

// lane p takes the slice named by its index
reg [95:0] lane_value;
integer p;
integer s;

always @* begin
    for (p = 0; p < 8; p = p + 1) begin
        lane_value = 96'd0;
        for (s = 0; s < 8; s = s + 1) begin
            if (lane_select[8*p+s])
                lane_value = lane_value | slice_return[96*s +: 96];
        end
        write_data[96*p +: 96] = lane_value;
    end
end

assign busy = (|stage_valid) | write_valid;

endmodule
