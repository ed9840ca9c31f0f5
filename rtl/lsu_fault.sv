// Fault outputs to the safety manager, registered at the east edge

module lsu_fault (
  input  logic clk,
  input  logic rst_n,

  input  logic mismatch,
  input  logic access_uncorrectable,
  input  logic main_error,
  input  logic shadow_error,
  input  logic access_corrected,
  input  logic access_recovered,
  input  logic bg_corrected,
  input  logic bg_uncorrectable,

  output logic fault_lockstep,
  output logic fault_uncorrectable,
  output logic fault_correctable
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_lockstep <= 1'b0;
      fault_uncorrectable <= 1'b0;
      fault_correctable <= 1'b0;
    end else begin
      fault_lockstep <= mismatch;
      fault_uncorrectable <= fault_uncorrectable || access_uncorrectable || main_error || shadow_error;
      fault_correctable <= access_corrected || access_recovered || bg_corrected || bg_uncorrectable;
    end
  end

endmodule
