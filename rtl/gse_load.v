module gse_load (
    input clk,
    input rst_n,
    input [10:0] ld_index,
    input [127:0] ld_data,
    input ld_valid,
    output ld_ready_q,
    input load_open_next,
    output reg bc_valid,
    output reg [10:0] bc_index,
    output reg [127:0] bc_data
);

reg ready_q;
reg port_valid;
reg [10:0] port_index;
reg [127:0] port_data;
reg stage_valid;
reg [10:0] stage_index;
reg [127:0] stage_data;

assign ld_ready_q = ready_q;

// A load taken after rst_n has gated ld_ready must not reach a gather buffer. The slices are reset up to four edges
// after rst_n falls, so a load takes three edges from the port to the slices' input registers.
always @(posedge clk) begin
    if (!rst_n) begin
        ready_q <= 1'b0;
        port_valid <= 1'b0;
        stage_valid <= 1'b0;
        bc_valid <= 1'b0;
    end else begin
        ready_q <= load_open_next;
        port_valid <= ld_valid & ready_q;
        stage_valid <= port_valid;
        bc_valid <= stage_valid;
    end
end

always @(posedge clk) begin
    if (ready_q) begin
        port_index <= ld_index;
        port_data <= ld_data;
    end
end

always @(posedge clk) begin
    stage_index <= port_index;
    stage_data <= port_data;
    bc_index <= stage_index;
    bc_data <= stage_data;
end

endmodule
