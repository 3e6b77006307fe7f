// 512 x 32 SRAM with one read/write port and one read port. Each used port's clock passes a
// latch-based gate, so that the macro sees clock edges only in the cycles in which its port may be
// selected: the macro's Liberty view charges each clock edge the same energy whether the port is
// selected or not. A port's enable must be high in every cycle in which its chip select is low,
// and may be high in others; scan_en opens every gate, as it opens the others of the block.
module ecap_sram_512x32 #(
    parameter PORT1_USED = 1    // 0: port 1 tied off, its clock pin held low with no gate
) (
    input  wire        scan_en,
    input  wire        clk0,
    input  wire        clk0_enable,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        clk1_enable,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    wire macro_clk0;
    wire macro_clk1;

    ecap_clock_gate u_clk0_gate (
        .clk         (clk0),
        .enable      (clk0_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk0)
    );

    generate
        if (PORT1_USED) begin : port1_gate
            ecap_clock_gate u_clk1_gate (
                .clk         (clk1),
                .enable      (clk1_enable),
                .test_enable (scan_en),
                .gated_clk   (macro_clk1)
            );
        end else begin : port1_tied
            assign macro_clk1 = clk1;
        end
    endgenerate

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (macro_clk0),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (macro_clk1),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule
