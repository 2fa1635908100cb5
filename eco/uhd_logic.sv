// ---------------------------------------------------------------------------
// uhd_logic.sv: logic that the UHD layout ECO adds
// ---------------------------------------------------------------------------

// The inputs are nets of the release 1.3 layout, flop outputs most of them,
// and the outputs drive the nets or pins that the ECO takes over. The *_old
// inputs carry release 1.3's function of the same point, and every output
// is the twice-patched RTL's function of its point.
module uhd_logic (
  input  logic [7:0]  unit_count,
  input  logic [7:0]  pos_x,
  input  logic [7:0]  width_m1,
  input  logic [7:0]  pf_col,
  input  logic [6:0]  pf_want,
  input  logic        pf_lock,
  input  logic        pf_start,
  input  logic        pf_wide,
  input  logic        pf_busy,
  input  logic        pf_valid,
  input  logic        pf_row_1,
  input  logic [8:1]  line_rd_addr,
  input  logic        line_rd_en,
  input  logic        finalize,
  input  logic        first_unit,
  input  logic        position_load,
  input  logic        slice_load,
  input  logic        sl_mbaff,
  input  logic        sl_fieldpic,
  input  logic [14:0] div_rem,
  input  logic [3:0]  div_step,
  input  logic        div_busy,
  input  logic        width_m1_word,
  input  logic [14:0] first_mb_word,
  input  logic        avail_b_old,
  input  logic        div_step_1_old,
  input  logic [8:1]  wr_addr_old,
  output logic        avail_a,
  output logic        avail_b,
  output logic        width_differs,
  output logic        prefetch_differs,
  output logic        fetch_differs,
  output logic        div_step_1,
  output logic [8:1]  wr_addr,
  output logic [8:1]  rd_addr,
  output logic        rd_tag,
  output logic [14:0] div_rem_next,
  output logic        div_rem_load,
  output logic        pos_x_7,
  output logic [7:0]  unit_count_next,
  output logic        width_m1_7,
  output logic        pf_want_7,
  output logic        line_wide
);

  logic       width_equal;
  logic       next_x_7;

  // Availability and column compares on 8 bits. The unit above keeps
  // release 1.3's compare of bits 6:0, which sits on the stall path, and
  // bit 7 decides ahead of it.
  assign avail_a          = (pos_x != 8'd0) && (unit_count != 8'd0);
  assign avail_b          = (unit_count[7] && !width_m1[7]) || ((unit_count[7] == width_m1[7]) && avail_b_old);
  assign width_differs    = pos_x != width_m1;
  assign prefetch_differs = pf_col != pos_x;

  // next column, bit 7
  assign width_equal = !width_differs;
  assign next_x_7    = !width_equal && (pos_x[7] ^ (pos_x[6:0] == 7'h7f));
  assign pf_want_7   = pf_lock ? pos_x[7] : next_x_7;
  assign fetch_differs = !pf_valid || (pf_col != {pf_want_7, pf_want});

  // widened unit count and the new flops' next state
  assign pos_x_7      = position_load ? (first_unit ? div_rem[7] : next_x_7) : pos_x[7];
  assign unit_count_next = !position_load ? unit_count :
                           first_unit ? 8'd0 :
                           (unit_count != 8'hff) ? unit_count + 8'd1 : unit_count;
  assign width_m1_7   = slice_load ? width_m1_word : width_m1[7];
  assign line_wide    = !sl_mbaff && !sl_fieldpic;

  // division starts at step 14
  assign div_step_1 = div_step_1_old || slice_load;

  // top-line addresses of a frame picture: {column[7:0], half}
  always_comb begin
    for (int bit_index = 1; bit_index <= 8; bit_index++) begin
      wr_addr[bit_index] = (finalize && line_wide) ? pos_x[bit_index - 1] : wr_addr_old[bit_index];
    end
  end

  // The read address's next value is formed ahead of pf_start, which comes
  // late, so that a single multiplexer follows it.
  logic [8:1] start_addr;
  logic [8:1] step_addr;
  logic [8:1] held_addr;

  assign start_addr = line_wide ? {pf_want_7, pf_want} : {pf_want, 1'b0};
  assign step_addr  = pf_wide ? pf_col : {pf_col[6:0], pf_row_1};
  assign held_addr  = (pf_busy && line_rd_en) ? step_addr : line_rd_addr;
  assign rd_addr    = pf_start ? start_addr : held_addr;

  assign rd_tag = line_rd_addr[1] && !pf_wide;

  // first_mb_in_slice modulo PicWidthInMbs over 15 quotient steps
  logic [22:0] subtrahend;
  logic        subtract;

  assign subtrahend   = {14'd0, width_m1 + 9'd1} << div_step;
  assign subtract     = div_busy && ({8'd0, div_rem} >= subtrahend);
  assign div_rem_load = slice_load || subtract;
  assign div_rem_next = slice_load ? first_mb_word : 15'({8'd0, div_rem} - subtrahend);

endmodule
