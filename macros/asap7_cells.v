// simulation models of the kit cells that the RTL instantiates, for the
// project's own simulations; sign-off brings the kit's
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AND2x2_ASAP7_75t_SL (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule

module ICGx2_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module BUFx6f_ASAP7_75t_SL (
  input  wire A,
  output wire Y
);

  assign Y = A;

endmodule
