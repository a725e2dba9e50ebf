// BANK PROBE
// Bound into every instance of the two-port bank macro, in the lane's RTL and
// in a lane netlist alike. The lane and bank numbers come from the instance
// path (u_lane1 ... u_bank2). Bank k must be read exactly in the slots whose
// tag lies in quarter k, and never be written in quarter k or in the first
// WRITE_GUARD slots of any quarter.
module bank_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic B_MEN
);
  import patina_tb_pkg::*;

  localparam int QUARTER_SLOTS = PERIOD_CYCLES / 4;
  localparam int WRITE_GUARD = 8;

  int lane = -1;
  int bank = -1;

  function automatic int number_after(string path, string key);
    int found;
    found = -1;
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] >= "0" && path[i + key.len()] <= "9")
        found = path[i + key.len()] - "0";
    return found;
  endfunction

  function automatic void fault(string message);
    probe_faults.push_back($sformatf("lane %0d bank %0d: %s", lane, bank, message));
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    lane = number_after(path, "u_lane");
    bank = number_after(path, "u_bank");
    if (lane < 0 || lane >= LANES || bank < 0 || bank >= BANKS_PER_LANE)
      probe_faults.push_back({"bank probe: no lane or bank number in ", path});
    else
      probe_count++;
  end

  // Slots near a quarter start are left out, since the estimate of slot is
  // right within one cycle.
  function automatic bit near_start(int slot);
    return slot % QUARTER_SLOTS < PROBE_SLACK || slot % QUARTER_SLOTS >= QUARTER_SLOTS - PROBE_SLACK;
  endfunction

  always @(posedge A_CLK)
    if (probe_on && lane >= 0 && bank >= 0) begin
      int read_slot;
      int write_slot;
      read_slot = (probe_slot - READ_LAG + PERIOD_CYCLES) % PERIOD_CYCLES;
      write_slot = (probe_slot - WRITE_LAG + PERIOD_CYCLES) % PERIOD_CYCLES;
      if (!near_start(read_slot)) begin
        if (A_MEN === 1'b1 && read_slot / QUARTER_SLOTS != bank)
          fault($sformatf("read for the tag of slot %0d, in quarter %0d", read_slot, read_slot / QUARTER_SLOTS));
        else if (A_MEN !== 1'b1 && read_slot / QUARTER_SLOTS == bank)
          fault($sformatf("not read for the tag of slot %0d of its quarter", read_slot));
        else if (A_MEN === 1'b1)
          probe_reads[lane][bank]++;
      end
      if (B_MEN === 1'b1 && !near_start(write_slot)) begin
        if (write_slot / QUARTER_SLOTS == bank)
          fault($sformatf("written from slot %0d, in its own quarter", write_slot));
        else if (write_slot % QUARTER_SLOTS < WRITE_GUARD - PROBE_SLACK)
          fault($sformatf("written from slot %0d, in the guard of quarter %0d", write_slot, write_slot / QUARTER_SLOTS));
        else
          probe_writes[lane][bank]++;
      end
    end
endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist bank_probe u_bank_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .B_MEN(B_MEN));
