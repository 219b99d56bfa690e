// Behavioural model of the fakeram_256x64 macro for simulation only
module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] mem [0:255];

    // A read in the cycle of a write returns the old word. Without ce_in the
    // output is driven to all ones, so nothing can rely on a stale word.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in)
                mem[addr_in] <= wd_in;
        end else begin
            rd_out <= {64{1'b1}};
        end
    end

endmodule
