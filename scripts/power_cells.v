// two-state models of the sequential cells, written with the _R suffix

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

// both pins low gives QN low, as in the kit's model
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
