// Candidate to write port crossbar

module rpt_crossbar
  import rpt_pkg::*;
(
  input  logic [2*SLOTS*ENTRY_BITS-1:0] candidate_entry,
  input  logic [2*SLOTS-1:0]            grant_first [PORTS],
  input  logic [2*SLOTS-1:0]            grant_second [PORTS],
  output logic [PORTS-1:0]              beat_valid,
  output logic [1:0]                    beat_mask [PORTS],
  output logic [2*ENTRY_BITS-1:0]       beat_entry [PORTS]
);

  // select each port pair with its one-hot grant
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      beat_entry[port] = '0;
      for (int candidate = 0; candidate < 2 * SLOTS; candidate++) begin
        beat_entry[port][0 +: ENTRY_BITS] |=
          {ENTRY_BITS{grant_first[port][candidate]}} & candidate_entry[candidate*ENTRY_BITS +: ENTRY_BITS];
        beat_entry[port][ENTRY_BITS +: ENTRY_BITS] |=
          {ENTRY_BITS{grant_second[port][candidate]}} & candidate_entry[candidate*ENTRY_BITS +: ENTRY_BITS];
      end
      beat_mask[port] = {grant_second[port] != '0, grant_first[port] != '0};
      beat_valid[port] = grant_first[port] != '0;
    end
  end

endmodule
