// Picks one 4-bit brick code out of a 256-bit pyramid word
module code_select (
    input  logic [255:0] word,
    input  logic [5:0]   index,
    output logic [3:0]   code
);

    logic [63:0][3:0] codes;

    assign codes = word;
    assign code = codes[index];

endmodule
