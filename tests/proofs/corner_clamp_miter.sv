// Original against mutated descriptor, slot and address units, fed the same inputs.
module corner_clamp_miter
  import dms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic desc_valid,
  input  logic desc_last,
  input  logic [127:0] desc_data,
  input  logic bias_valid,
  input  logic [3:0] bias,
  input  logic [SLOTS-1:0] retire,
  input  logic drain_valid,
  input  logic [2:0] drain_slot,
  input  logic flush_valid,
  input  logic [SLOTS-1:0] flush_mask,
  input  logic written_valid,
  input  logic [2:0] written_slot,
  input  logic [SLOTS-1:0] outstanding_zero,
  input  logic field_read,
  input  logic [2:0] field_slot,
  input  logic canon_valid,
  input  logic [15:0] canon_u,
  input  logic [15:0] canon_v,
  input  logic [1:0] canon_level_kind,
  input  logic [1:0] canon_level_index,
  input  logic [2:0] address_slot
);

  // The core is reset in the first cycle, as at power-up. The proof script
  // starts both copies from the same register values.
  logic first = 1'b1;
  logic core_rst_n;
  logic [1543:0] gold_observed;
  logic [1543:0] gate_observed;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign core_rst_n = rst_n & ~first;

  corner_clamp_side gold (
    .*,
    .rst_n(core_rst_n),
    .observed(gold_observed)
  );

  mut_corner_clamp_side gate (
    .*,
    .rst_n(core_rst_n),
    .observed(gate_observed)
  );

  always_comb begin
    assert (gold_observed == gate_observed);
  end

endmodule
