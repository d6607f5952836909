`timescale 1ns / 1ps

module four_state_tb;

localparam integer RECORDS = 4;
localparam integer LOADS = 16;
localparam integer NODES = 2048;
localparam integer PORTS = 9;
localparam real RESET_NS = 40.0;

reg clk = 1'b0;
reg pclk = 1'b0;
reg rst_n;
reg presetn;

reg scan_en = 1'b0;
reg test_mode = 1'b0;
reg [37:0] scan_in = 38'd0;
wire [37:0] scan_out;

reg [127:0] rec_data = 128'd0;
reg rec_valid = 1'b0;
wire rec_ready;

wire [767:0] gat_data;
wire [87:0] gat_index;
wire [7:0] gat_color;
wire [31:0] gat_tag;
wire gat_valid;
reg gat_ready = 1'b1;

reg [767:0] sca_data = 768'd0;
reg [87:0] sca_index = 88'd0;
reg sca_valid = 1'b0;
wire sca_ready;

reg [10:0] ld_index = 11'd0;
reg [127:0] ld_data = 128'd0;
reg ld_valid = 1'b0;
wire ld_ready;

wire [10:0] drn_index;
wire [95:0] drn_data;
wire drn_valid;
reg drn_ready = 1'b1;

reg apb_psel = 1'b0;
reg apb_penable = 1'b0;
reg apb_pwrite = 1'b0;
reg [11:0] apb_paddr = 12'd0;
reg [31:0] apb_pwdata = 32'd0;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire apb_irq;

pingo_gse dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .gat_data(gat_data),
    .gat_index(gat_index),
    .gat_color(gat_color),
    .gat_tag(gat_tag),
    .gat_valid(gat_valid),
    .gat_ready(gat_ready),
    .sca_data(sca_data),
    .sca_index(sca_index),
    .sca_valid(sca_valid),
    .sca_ready(sca_ready),
    .ld_index(ld_index),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .drn_index(drn_index),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
);

always #0.5 clk = ~clk;

initial begin
    #3.1;
    forever #5.0 pclk = ~pclk;
end

// control outputs, every output but the data buses that a valid or pready qualifies
function [8 * 12 - 1:0] port_name(input integer port);
    case (port)
        0: port_name = "rec_ready";
        1: port_name = "sca_ready";
        2: port_name = "ld_ready";
        3: port_name = "gat_valid";
        4: port_name = "drn_valid";
        5: port_name = "apb_pready";
        6: port_name = "apb_pslverr";
        7: port_name = "apb_irq";
        default: port_name = "scan_out";
    endcase
endfunction

function port_unknown(input integer port);
    case (port)
        0: port_unknown = ^rec_ready === 1'bx;
        1: port_unknown = ^sca_ready === 1'bx;
        2: port_unknown = ^ld_ready === 1'bx;
        3: port_unknown = ^gat_valid === 1'bx;
        4: port_unknown = ^drn_valid === 1'bx;
        5: port_unknown = ^apb_pready === 1'bx;
        6: port_unknown = ^apb_pslverr === 1'bx;
        7: port_unknown = ^apb_irq === 1'bx;
        default: port_unknown = ^scan_out === 1'bx;
    endcase
endfunction

reg checking = 1'b0;
reg [PORTS - 1:0] unknown_seen = {PORTS{1'b0}};
real unknown_time [0:PORTS - 1];
integer samples = 0;

// X or Z at any bit, sampled between the edges of each clock
task sample_ports;
    integer port;
    begin
        samples = samples + 1;
        for (port = 0; port < PORTS; port = port + 1)
            if (port_unknown(port) && !unknown_seen[port]) begin
                unknown_seen[port] = 1'b1;
                unknown_time[port] = $realtime;
            end
    end
endtask

always @(negedge clk)
    if (checking)
        sample_ports;

always @(negedge pclk)
    if (checking)
        sample_ports;

// apb master, pready judged half a cycle before each edge
task apb_transfer(input write, input [11:0] address, input [31:0] write_data, output [31:0] read_data,
                  output error);
    integer waits;
    reg done;
    begin
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write_data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        done = 1'b0;
        waits = 0;
        while (!done) begin
            @(negedge pclk);
            done = apb_pready === 1'b1;
            read_data = apb_prdata;
            error = apb_pslverr;
            @(posedge pclk);
            waits = waits + 1;
            if (waits > 200)
                fail($sformatf("APB access to %h got no pready", address));
        end
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    end
endtask

task fail(input string message);
    begin
        $display("four-state: FAIL: %0s", message);
        $fatal(1, "four-state check failed");
    end
endtask

// short sweep
integer records_sent = 0;
integer gathers = 0;
integer beats_sent = 0;
integer loads_sent = 0;
integer drains = 0;
reg traffic = 1'b0;

function [87:0] record_index(input integer record);
    integer lane;
    begin
        for (lane = 0; lane < 8; lane = lane + 1)
            record_index[11 * lane +: 11] = 8 * (20 + 3 * record + lane) + lane;
    end
endfunction

always @(posedge clk) begin
    if (rec_valid && rec_ready)
        records_sent = records_sent + 1;
    if (gat_valid && gat_ready)
        gathers = gathers + 1;
    if (sca_valid && sca_ready)
        beats_sent = beats_sent + 1;
    if (ld_valid && ld_ready)
        loads_sent = loads_sent + 1;
    if (drn_valid && drn_ready)
        drains = drains + 1;
    rec_valid <= traffic && records_sent < RECORDS;
    rec_data <= {32'd1 + records_sent, 8'd0, record_index(records_sent)};
    sca_valid <= traffic && beats_sent < gathers;
    sca_index <= record_index(beats_sent);
    sca_data <= {24{32'h3f800000}};
    ld_valid <= traffic && loads_sent < LOADS;
    ld_index <= 37 * loads_sent;
    ld_data <= {32'd0, {3{32'h40000000}}};
end

reg [31:0] data;
reg error;
integer port;
integer polls;
string names;

initial begin
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // quiet ports until the accumulator clear ends
    polls = 0;
    data = 32'd0;
    while (data[0] !== 1'b1) begin
        apb_transfer(1'b0, 12'h00c, 32'd0, data, error);
        polls = polls + 1;
        if (polls > 100)
            fail("STATUS.ready never rose");
    end

    // a START and a few records
    apb_transfer(1'b1, 12'h004, RECORDS, data, error);
    apb_transfer(1'b1, 12'h008, 32'd1, data, error);
    if (error !== 1'b0)
        fail("START refused");
    traffic = 1'b1;
    polls = 0;
    data = 32'd0;
    while (data[2] !== 1'b1) begin
        apb_transfer(1'b0, 12'h00c, 32'd0, data, error);
        polls = polls + 1;
        if (polls > 400)
            fail("the sweep never finished");
    end
    traffic = 1'b0;
    apb_transfer(1'b0, 12'h010, 32'd0, data, error);
    repeat (20) @(posedge pclk);
    checking = 1'b0;

    if (records_sent != RECORDS || gathers != RECORDS || beats_sent != RECORDS || drains != NODES)
        fail($sformatf("sweep incomplete: %0d records, %0d gathers, %0d beats, %0d drain outputs", records_sent,
                       gathers, beats_sent, drains));
    $display("four-state: sweep of %0d records, %0d loads, CYCLES %0d, %0d samples from %0.1f ns to %0.1f ns",
             RECORDS, loads_sent, data, samples, 0.5 + RESET_NS, $realtime);
    if (unknown_seen != {PORTS{1'b0}}) begin
        names = "";
        for (port = 0; port < PORTS; port = port + 1)
            if (unknown_seen[port]) begin
                $display("four-state: %0s X or Z at %0.1f ns", port_name(port), unknown_time[port]);
                names = $sformatf("%0s %0s", names, port_name(port));
            end
        fail($sformatf("X or Z after reset on%0s", names));
    end
    $display("four-state PASS");
    $finish;
end

initial begin
    #200000;
    fail("time limit of 200 us reached");
end

endmodule
