module reset_sync (
    input clk,
    input rst_n,
    output rst_sync_n
);

reg first;
reg second;

// kept, so that synthesis does not merge the synchronizers of one reset that stand at different places
(* keep *)
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        first <= 1'b0;
        second <= 1'b0;
    end else begin
        first <= 1'b1;
        second <= first;
    end
end

assign rst_sync_n = second;

endmodule
