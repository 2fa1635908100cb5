// ---------------------------------------------------------------------------
// uhd_run_logic.sv: run bits that the UHD layout ECO adds
// ---------------------------------------------------------------------------

// The inputs are nets of the release 1.3 layout and the two new run flops.
// The *_old input carries release 1.3's function of its point, and the
// outputs are the twice-patched RTL's function of that point and the new
// flops' next state.
module uhd_run_logic (
  input  logic [1:0]  run_high,
  input  logic [24:0] run_low,
  input  logic [4:0]  run_shift,
  input  logic        run_above_step_old,
  input  logic        long_run_n,
  input  logic        keep_run_n,
  input  logic        record_load,
  input  logic [2:0]  record_in_kind,
  output logic        run_above_step,
  output logic [1:0]  run_high_next
);

  // Release 1.3's compare of run bits 24:0 with the 32-bit step takes the
  // two high bits, and the long and keep terms behind it follow. The carry
  // into bit 25 and the borrow from it are formed from the flops, since
  // bits 24:0's next state settles too late in the cycle.
  logic       run_update;
  logic       run_restarts;
  logic       run_carry;
  logic       run_borrow;
  logic [5:0] low_sum;

  assign run_above_step = run_above_step_old || (run_high != 2'd0);
  assign run_update     = record_load && (record_in_kind == 3'd0);
  assign run_restarts   = run_update && long_run_n && keep_run_n;

  assign low_sum    = {1'b0, run_low[4:0]} + {1'b0, run_shift};
  assign run_carry  = run_update && !keep_run_n && (&run_low[24:5]) && low_sum[5];
  assign run_borrow = run_update && !long_run_n && (run_low[24:5] == 20'd0);

  // next high bits
  always_comb begin
    if (run_restarts) begin
      run_high_next = 2'd0;
    end else if (run_carry) begin
      run_high_next = run_high + 2'd1;
    end else if (run_borrow) begin
      run_high_next = run_high - 2'd1;
    end else begin
      run_high_next = run_high;
    end
  end

endmodule
