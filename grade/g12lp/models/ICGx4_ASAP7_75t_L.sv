// Simulation model of the ASAP7 integrated clock gate of the macro clocks,
// with a latch open while CLK is low (as tb/models/ICGx2_ASAP7_75t_L.sv).
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
