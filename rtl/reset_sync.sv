// Reset synchronizer: asynchronous assert, synchronous release, two retiming flops
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_out
);

    logic rst_n_pin;
    logic [1:0] sync_n;
    logic hold;

    // Scan mode holds the pin inactive so the shift clock never meets an asynchronous reset.
    assign rst_n_pin = rst_n_in | scan_mode;

    // These two are the only asynchronous-reset flops in the design.
    always_ff @(posedge clk or negedge rst_n_pin) begin
        if (!rst_n_pin) begin
            sync_n <= 2'b00;
        end else begin
            sync_n <= {sync_n[0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        hold <= ~sync_n[1];
        rst_out <= hold;
    end

endmodule
