module gse_apb (
    input pclk,
    input rst_n,
    input core_alive,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [11:0] apb_paddr,
    input [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg pready_q,
    output reg apb_pslverr,
    output reg irq,
    input core_ready,
    input core_running,
    input core_done,
    input bank_sel,
    input start_ack,
    input [31:0] core_cycles,
    output reg start_request,
    output reg [23:0] count
);

// core levels
wire ready_sync;
wire running_sync;
wire done_sync;
wire bank_sync;
wire ack_sync;

sync_2ff u_sync_ready (
    .clk(pclk),
    .d(core_ready),
    .q(ready_sync)
);

sync_2ff u_sync_running (
    .clk(pclk),
    .d(core_running),
    .q(running_sync)
);

sync_2ff u_sync_done (
    .clk(pclk),
    .d(core_done),
    .q(done_sync)
);

sync_2ff u_sync_bank (
    .clk(pclk),
    .d(bank_sel),
    .q(bank_sync)
);

sync_2ff u_sync_ack (
    .clk(pclk),
    .d(start_ack),
    .q(ack_sync)
);

// registers
reg irq_enable;
reg error;
reg done_seen;
reg [31:0] cycles;

wire at_ctrl = apb_paddr == 12'h000;
wire at_count = apb_paddr == 12'h004;
wire at_start = apb_paddr == 12'h008;
wire at_status = apb_paddr == 12'h00c;
wire at_cycles = apb_paddr == 12'h010;
wire known = at_ctrl | at_count | at_start | at_status | at_cycles;

wire unused_pwdata = &{1'b0, apb_pwdata[31:24]};

// Ready and done read 0 while the core is in reset, so that a drain that ends as rst_n falls sets no done.
wire ready_level = ready_sync & core_alive;
wire done_level = done_sync & core_alive;
wire [31:0] status = {27'd0, bank_sync, error, done_level, running_sync, ready_level};

reg [31:0] read_value;

always @* begin
    read_value = 32'd0;
    if (at_ctrl)
        read_value = {31'd0, irq_enable};
    if (at_count)
        read_value = {8'd0, count};
    if (at_status)
        read_value = status;
    if (at_cycles)
        read_value = cycles;
end

// An access is decoded in its setup phase, so pready comes from a flop in the access phase. A
// setup phase lost to the reset release is decoded in the access phase, one wait state later.
wire decode = apb_psel & ~pready_q;
wire access_end = apb_psel & apb_penable & pready_q;
wire start_write = apb_pwrite & at_start & apb_pwdata[0];
wire start_allowed = ready_level & ~ack_sync;

always @(posedge pclk) begin
    if (!rst_n) begin
        apb_prdata <= 32'd0;
        pready_q <= 1'b0;
        apb_pslverr <= 1'b0;
        start_request <= 1'b0;
        irq_enable <= 1'b0;
        count <= 24'd0;
        error <= 1'b0;
    end else if (start_request) begin
        if (!core_alive) begin
            start_request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b1;
            error <= 1'b1;
        end else if (ack_sync) begin
            start_request <= 1'b0;
            pready_q <= 1'b1;
            apb_pslverr <= 1'b0;
        end
    end else if (decode) begin
        pready_q <= ~(start_write & start_allowed);
        apb_pslverr <= ~known | (start_write & ~start_allowed);
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
        if (start_write && start_allowed)
            start_request <= 1'b1;
        if (start_write && !start_allowed)
            error <= 1'b1;
        else if (apb_pwrite && at_status && apb_pwdata[3])
            error <= 1'b0;
        if (apb_pwrite && at_ctrl)
            irq_enable <= apb_pwdata[0];
        if (apb_pwrite && at_count)
            count <= apb_pwdata[23:0];
    end else if (access_end) begin
        pready_q <= 1'b0;
    end
end

// cycles of the last sweep, taken when done arrives (also when it was already set during an APB reset)
// The interrupt is registered because done and its mask can switch in opposite directions at one edge.
always @(posedge pclk) begin
    if (!rst_n) begin
        done_seen <= 1'b0;
        cycles <= 32'd0;
        irq <= 1'b0;
    end else begin
        done_seen <= done_level;
        if (done_level && !done_seen)
            cycles <= core_cycles;
        irq <= irq_enable & done_level;
    end
end

endmodule
