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

assign ld_ready_q = ready_q;

always @(posedge clk) begin
    // ready_q is left out of the reset
    if (!rst_n) begin
        port_valid <= 1'b0;
        bc_valid <= 1'b0;
    end else begin
        ready_q <= load_open_next;
        port_valid <= ld_valid & ready_q;
        bc_valid <= port_valid;
    end
end

always @(posedge clk) begin
    if (ready_q) begin
        port_index <= ld_index;
        port_data <= ld_data;
    end
end

always @(posedge clk) begin
    bc_index <= port_index;
    bc_data <= port_data;
end

endmodule
