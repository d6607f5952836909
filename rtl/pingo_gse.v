module pingo_gse (
    input clk,
    input pclk,
    input rst_n,
    input presetn,
    input scan_en,
    input test_mode,
    input [37:0] scan_in,
    output [37:0] scan_out,
    input [127:0] rec_data,
    input rec_valid,
    output rec_ready,
    output [767:0] gat_data,
    output [87:0] gat_index,
    output [7:0] gat_color,
    output [31:0] gat_tag,
    output gat_valid,
    input gat_ready,
    input [767:0] sca_data,
    input [87:0] sca_index,
    input sca_valid,
    output sca_ready,
    input [10:0] ld_index,
    input [127:0] ld_data,
    input ld_valid,
    output ld_ready,
    output [10:0] drn_index,
    output [95:0] drn_data,
    output drn_valid,
    input drn_ready,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,
    output apb_irq
);

// resets
wire core_rst_n;
wire apb_rst_n;
wire core_alive;
wire apb_alive;

reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(core_rst_n)
);

// The ready and valid ports are gated by synchronizers of their own beside their pins: the core's one stands at the
// middle of the spine and reached ld_ready at the east end through 250 um (-220.0 ps on pd-top-7's global route).
// Each asserts with rst_n at once and releases within an edge of core_rst_n, before any unit leaves reset, so every
// ready register is still 0.
wire port_centre_rst_n;
wire port_east_rst_n;

reset_sync u_reset_port_centre (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(port_centre_rst_n)
);

reset_sync u_reset_port_east (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(port_east_rst_n)
);

reset_sync u_reset_apb (
    .clk(pclk),
    .rst_n(presetn),
    .rst_sync_n(apb_rst_n)
);

reset_sync u_reset_core_in_apb (
    .clk(pclk),
    .rst_n(rst_n),
    .rst_sync_n(core_alive)
);

reset_sync u_reset_apb_in_core (
    .clk(clk),
    .rst_n(presetn),
    .rst_sync_n(apb_alive)
);

// reset assertion sampling
// A synchronizer's output falls at any point in a cycle. Each one that enters logic is first taken by a single flop
// of its own clock, so every register behind it sees the fall at the same edge. The flop has most of a cycle to
// settle before its loads sample it.
reg core_reset_q;
reg apb_reset_q;
reg core_alive_q;
reg apb_alive_q;

(* keep *)
always @(posedge clk) begin
    core_reset_q <= core_rst_n;
    apb_alive_q <= apb_alive;
end

(* keep *)
always @(posedge pclk) begin
    apb_reset_q <= apb_rst_n;
    core_alive_q <= core_alive;
end

// one distribution flop per slice, placed at its pins
// The keep attribute stops synthesis from merging the eight into one flop that drives every slice across the die.
reg [7:0] slice_rst_n;

genvar reset_index;
generate
    for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1) begin : g_slice_reset
        (* keep *)
        always @(posedge clk) begin
            slice_rst_n[reset_index] <= core_reset_q;
        end
    end
endgenerate

// one distribution flop for each unit of the top, and for each lane or slice input of the wide units
// A single flop loaded every clk unit across the die. The ready and valid ports are still gated by their own
// synchronizers, which fall as soon as rst_n does.
reg [7:0] return_rst_n;
reg [7:0] fifo_rst_n;
reg [7:0] scatter_rst_n;
reg scheduler_rst_n;
reg drain_rst_n;
reg return_control_rst_n;
reg fifo_control_rst_n;
reg fifo_label_rst_n;
reg scatter_control_rst_n;
reg load_rst_n;
reg sweep_rst_n;

generate
    for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1) begin : g_lane_reset
        (* keep *)
        always @(posedge clk) begin
            return_rst_n[reset_index] <= core_reset_q;
            fifo_rst_n[reset_index] <= core_reset_q;
            scatter_rst_n[reset_index] <= core_reset_q;
        end
    end
endgenerate

(* keep *)
always @(posedge clk) begin
    scheduler_rst_n <= core_reset_q;
    drain_rst_n <= core_reset_q;
    return_control_rst_n <= core_reset_q;
    fifo_control_rst_n <= core_reset_q;
    fifo_label_rst_n <= core_reset_q;
    scatter_control_rst_n <= core_reset_q;
    load_rst_n <= core_reset_q;
    sweep_rst_n <= core_reset_q;
end

// scan chains of the top are stitched after synthesis
assign scan_out[37:32] = 6'd0;

// slice chain retiming
// Each slice chain starts and ends in a flop on clk beside the west scan pins, because the slice's own first and last
// scan flops stand up to 500 um from them, further than the scan port budget reaches. The layout places them there.
reg [31:0] scan_in_retimed;
reg [31:0] scan_out_retimed;
wire [31:0] slice_scan_out;

always @(posedge clk) begin
    scan_in_retimed <= scan_in[31:0];
    scan_out_retimed <= slice_scan_out;
end

assign scan_out[31:0] = scan_out_retimed;

wire unused_scan_in = &{1'b0, scan_in[37:32]};

// slice connections
wire [7:0] ret_valid;
wire [767:0] ret_data;
wire [7:0] sc_valid;
wire [7:0] sc_ready;
wire [87:0] sc_index;
wire [767:0] sc_data;
wire [7:0] slice_idle;
wire bc_valid;
wire [10:0] bc_index;
wire [127:0] bc_data;

// sweep control
wire start_request;
wire start_request_sync;
wire [23:0] count;
wire start_take;
wire stream_open_next;
wire load_open_next;
wire drain_mode;
wire bank_sel;
wire start_ack;
wire core_ready;
wire core_running;
wire core_done;
wire [31:0] cycles;
wire rec_fire;
wire scatter_done;
wire scheduler_idle;
wire return_busy;
wire fifo_empty;
wire reads_done;
wire drn_valid_q;
wire drain_busy;
wire path_empty = scheduler_idle & ~return_busy & fifo_empty;

gse_sweep u_sweep (
    .clk(clk),
    .rst_n(sweep_rst_n),
    .apb_alive(apb_alive_q),
    .start_request(start_request_sync),
    .slice_idle(slice_idle),
    .rec_fire(rec_fire),
    .scatter_done(scatter_done),
    .path_empty(path_empty),
    .drain_reads_done(reads_done),
    .drain_output_busy(drain_busy),
    .start_take(start_take),
    .stream_open_next(stream_open_next),
    .load_open_next(load_open_next),
    .drain_mode(drain_mode),
    .bank_sel(bank_sel),
    .start_ack(start_ack),
    .core_ready(core_ready),
    .core_running(core_running),
    .core_done(core_done),
    .cycles(cycles)
);

// record window, scheduler and gather issue
wire credit_ok;
wire issue_record;
wire gi_valid;
wire [7:0] gi_lanes;
wire [87:0] gi_index;
wire [7:0] issue_color;
wire [31:0] issue_tag;
wire issue_final;
wire issue_whole;

wire rec_ready_q;

gse_scheduler u_scheduler (
    .clk(clk),
    .rst_n(scheduler_rst_n),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready_q(rec_ready_q),
    .stream_open_next(stream_open_next),
    .count_load(start_take),
    .count(count),
    .credit_ok(credit_ok),
    .rec_fire(rec_fire),
    .issue_record(issue_record),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .issue_color(issue_color),
    .issue_tag(issue_tag),
    .issue_final(issue_final),
    .issue_whole(issue_whole),
    .idle(scheduler_idle)
);

assign rec_ready = rec_ready_q & port_centre_rst_n;

// drain reads and serializer
wire drain_issue;
wire dr_valid;
wire [7:0] dr_addr;
wire drain_pop;
wire [767:0] head_data;
wire [87:0] head_index;
wire head_gather_valid;
wire head_drain_valid;

gse_drain u_drain (
    .clk(clk),
    .rst_n(drain_rst_n),
    .drain_mode(drain_mode),
    .credit_ok(credit_ok),
    .drain_issue(drain_issue),
    .reads_done(reads_done),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .head_valid(head_drain_valid),
    .head_data(head_data),
    .drain_pop(drain_pop),
    .drain_busy(drain_busy),
    .drn_valid_q(drn_valid_q),
    .drn_index(drn_index),
    .drn_data(drn_data),
    .drn_ready(drn_ready)
);

assign drn_valid = drn_valid_q & port_east_rst_n;

// return crossbar
wire write_valid;
wire [7:0] write_lanes;
wire write_final;
wire write_whole;
wire [87:0] write_index;
wire [7:0] write_color;
wire [31:0] write_tag;
wire [767:0] write_data;

gse_return u_return (
    .clk(clk),
    .rst_n(return_control_rst_n),
    .input_rst_n(return_rst_n),
    .scan_en(scan_en),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .issue_color(issue_color),
    .issue_tag(issue_tag),
    .issue_final(issue_final),
    .issue_whole(issue_whole),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .write_valid(write_valid),
    .write_lanes(write_lanes),
    .write_final(write_final),
    .write_whole(write_whole),
    .write_index(write_index),
    .write_color(write_color),
    .write_tag(write_tag),
    .write_data(write_data),
    .busy(return_busy)
);

// output fifo, head drives the gather port
gse_output_fifo u_output_fifo (
    .clk(clk),
    .rst_n(fifo_control_rst_n),
    .label_rst_n(fifo_label_rst_n),
    .lane_rst_n(fifo_rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_lanes(write_lanes),
    .write_final(write_final),
    .write_whole(write_whole),
    .write_data(write_data),
    .write_index(write_index),
    .write_color(write_color),
    .write_tag(write_tag),
    .issue_take(issue_record | drain_issue),
    .drain_mode(drain_mode),
    .drain_pop(drain_pop),
    .gat_ready(gat_ready),
    .credit_ok(credit_ok),
    .empty(fifo_empty),
    .head_data(head_data),
    .head_index(head_index),
    .head_color(gat_color),
    .head_tag(gat_tag),
    .head_gather_valid(head_gather_valid),
    .head_drain_valid(head_drain_valid)
);

assign gat_data = head_data;
assign gat_index = head_index;
assign gat_valid = head_gather_valid & port_centre_rst_n;

// scatter port and broadcast
wire sca_ready_q;

gse_scatter u_scatter (
    .clk(clk),
    .rst_n(scatter_control_rst_n),
    .lane_rst_n(scatter_rst_n),
    .scan_en(scan_en),
    .sca_data(sca_data),
    .sca_index(sca_index),
    .sca_valid(sca_valid),
    .sca_ready_q(sca_ready_q),
    .stream_open_next(stream_open_next),
    .count_load(start_take),
    .count(count),
    .sc_valid(sc_valid),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .sc_ready(sc_ready),
    .done(scatter_done)
);

assign sca_ready = sca_ready_q & port_centre_rst_n;

// load port and broadcast
wire ld_ready_q;

gse_load u_load (
    .clk(clk),
    .rst_n(load_rst_n),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready_q(ld_ready_q),
    .load_open_next(load_open_next),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data)
);

assign ld_ready = ld_ready_q & port_east_rst_n;

// apb registers and crossings
wire pready_q;
wire irq;

sync_2ff u_sync_start (
    .clk(clk),
    .d(start_request),
    .q(start_request_sync)
);

gse_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_reset_q),
    .core_alive(core_alive_q),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .pready_q(pready_q),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .core_ready(core_ready),
    .core_running(core_running),
    .core_done(core_done),
    .bank_sel(bank_sel),
    .start_ack(start_ack),
    .core_cycles(cycles),
    .start_request(start_request),
    .count(count)
);

assign apb_pready = pready_q & apb_rst_n;
assign apb_irq = irq & apb_rst_n;

// node slices
pingo_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .slice_id(3'd0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[3:0]),
    .scan_out(slice_scan_out[3:0]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[95:0]),
    .sc_valid(sc_valid[0]),
    .sc_ready(sc_ready[0]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[0])
);

pingo_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .slice_id(3'd1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[7:4]),
    .scan_out(slice_scan_out[7:4]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[1]),
    .ret_data(ret_data[191:96]),
    .sc_valid(sc_valid[1]),
    .sc_ready(sc_ready[1]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[1])
);

pingo_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .slice_id(3'd2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[11:8]),
    .scan_out(slice_scan_out[11:8]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[2]),
    .ret_data(ret_data[287:192]),
    .sc_valid(sc_valid[2]),
    .sc_ready(sc_ready[2]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[2])
);

pingo_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .slice_id(3'd3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[15:12]),
    .scan_out(slice_scan_out[15:12]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[3]),
    .ret_data(ret_data[383:288]),
    .sc_valid(sc_valid[3]),
    .sc_ready(sc_ready[3]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[3])
);

pingo_slice u_slice_4 (
    .clk(clk),
    .rst_n(slice_rst_n[4]),
    .slice_id(3'd4),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[19:16]),
    .scan_out(slice_scan_out[19:16]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[4]),
    .ret_data(ret_data[479:384]),
    .sc_valid(sc_valid[4]),
    .sc_ready(sc_ready[4]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[4])
);

pingo_slice u_slice_5 (
    .clk(clk),
    .rst_n(slice_rst_n[5]),
    .slice_id(3'd5),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[23:20]),
    .scan_out(slice_scan_out[23:20]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[5]),
    .ret_data(ret_data[575:480]),
    .sc_valid(sc_valid[5]),
    .sc_ready(sc_ready[5]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[5])
);

pingo_slice u_slice_6 (
    .clk(clk),
    .rst_n(slice_rst_n[6]),
    .slice_id(3'd6),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[27:24]),
    .scan_out(slice_scan_out[27:24]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[6]),
    .ret_data(ret_data[671:576]),
    .sc_valid(sc_valid[6]),
    .sc_ready(sc_ready[6]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[6])
);

pingo_slice u_slice_7 (
    .clk(clk),
    .rst_n(slice_rst_n[7]),
    .slice_id(3'd7),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in_retimed[31:28]),
    .scan_out(slice_scan_out[31:28]),
    .bank_sel(bank_sel),
    .gi_valid(gi_valid),
    .gi_lanes(gi_lanes),
    .gi_index(gi_index),
    .dr_valid(dr_valid),
    .dr_addr(dr_addr),
    .ret_valid(ret_valid[7]),
    .ret_data(ret_data[767:672]),
    .sc_valid(sc_valid[7]),
    .sc_ready(sc_ready[7]),
    .sc_index(sc_index),
    .sc_data(sc_data),
    .ld_valid(bc_valid),
    .ld_index(bc_index),
    .ld_data(bc_data),
    .idle(slice_idle[7])
);

endmodule
