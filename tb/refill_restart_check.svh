// The register file forms the flag's set term itself, so it must equal the
// generator's restart in every cycle. Bound into reg_file, it is elaborated
// on the RTL alone, since the netlists keep no reg_file instance.
module refill_restart_check (
  input logic clk,
  input logic rst_n,
  input logic flag_set,
  input logic generator_restart
);

  // Registers are unknown until the first reset.
  bit reset_seen = 1'b0;
  always @(negedge rst_n)
    reset_seen <= 1'b1;

  set_term_is_restart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                        flag_set == generator_restart)
    else $error("refill_restart set term %b, generator restart %b", flag_set, generator_restart);

endmodule

bind reg_file refill_restart_check u_refill_restart_check (
  .clk               (clk),
  .rst_n             (rst_n),
  .flag_set          (flag_events[5]),
  .generator_restart (u_weight_gen.lock_start)
);
