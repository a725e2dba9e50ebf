// Four-lane derivative's hardened lane: the lane unit with bus forwarding and a beam chain.
module bf_lane_x4
  import patina_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,                  // stitched in the layout
  output logic [1:0]             scan_out,
  input  logic [LANE_BITS-1:0]   lane_id,
  input  logic [4:0]             out_shift,

  input  logic                   sample_in_tag_valid,
  input  logic [GROUP_BITS-1:0]  sample_in_group,
  input  logic [5:0]             sample_in_channel,
  input  logic                   sample_in_valid,
  input  logic [SAMPLE_BITS-1:0] sample_in_i,
  input  logic [SAMPLE_BITS-1:0] sample_in_q,
  output logic                   sample_out_tag_valid,
  output logic [GROUP_BITS-1:0]  sample_out_group,
  output logic [5:0]             sample_out_channel,
  output logic                   sample_out_valid,
  output logic [SAMPLE_BITS-1:0] sample_out_i,
  output logic [SAMPLE_BITS-1:0] sample_out_q,

  input  logic                   weight_in_valid,
  input  logic [LANE_BITS-1:0]   weight_in_lane,
  input  logic [BANK_BITS-1:0]   weight_in_bank,
  input  logic [9:0]             weight_in_addr,
  input  logic [31:0]            weight_in_data,
  output logic                   weight_out_valid,
  output logic [LANE_BITS-1:0]   weight_out_lane,
  output logic [BANK_BITS-1:0]   weight_out_bank,
  output logic [9:0]             weight_out_addr,
  output logic [31:0]            weight_out_data,

  input  logic                   beam_in_valid,
  input  logic [BEAM_BITS-1:0]   beam_in_i,
  input  logic [BEAM_BITS-1:0]   beam_in_q,
  output logic                   beam_out_valid,
  output logic [BEAM_BITS-1:0]   beam_out_i,
  output logic [BEAM_BITS-1:0]   beam_out_q
);

  // Cycles after the tag is at this lane's input port (sample 4 cycles later):
  //   11 the lane unit's beam on its beam port, and in an east lane also the
  //      west lane's beam on beam_in, since the east lane sees everything one
  //      cycle after the west lane
  //   12 a west lane's own beam, or an east lane's copy of the west beam, on
  //      beam_out
  //   13 an east lane's own beam on beam_out

  // LANE UNIT
  logic                 lane_beam_valid;
  logic [BEAM_BITS-1:0] lane_beam_i;
  logic [BEAM_BITS-1:0] lane_beam_q;

  bf_lane u_lane (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .lane_id             (lane_id),
    .out_shift           (out_shift),
    .sample_in_tag_valid (sample_in_tag_valid),
    .sample_in_group     (sample_in_group),
    .sample_in_channel   (sample_in_channel),
    .sample_in_valid     (sample_in_valid),
    .sample_in_i         (sample_in_i),
    .sample_in_q         (sample_in_q),
    .weight_in_valid     (weight_in_valid),
    .weight_in_lane      (weight_in_lane),
    .weight_in_bank      (weight_in_bank),
    .weight_in_addr      (weight_in_addr),
    .weight_in_data      (weight_in_data),
    .beam_out_valid      (lane_beam_valid),
    .beam_out_i          (lane_beam_i),
    .beam_out_q          (lane_beam_q)
  );

  // BUS FORWARDING
  // Both buses leave from registers of their own, loaded beside the lane
  // unit's input registers, so the east lane sees them one cycle later.
  logic                   sample_out_tag_valid_q;
  logic [GROUP_BITS-1:0]  sample_out_group_q;
  logic [5:0]             sample_out_channel_q;
  logic                   sample_out_valid_q;
  logic [SAMPLE_BITS-1:0] sample_out_i_q;
  logic [SAMPLE_BITS-1:0] sample_out_q_q;
  logic                   weight_out_valid_q;
  logic [LANE_BITS-1:0]   weight_out_lane_q;
  logic [BANK_BITS-1:0]   weight_out_bank_q;
  logic [9:0]             weight_out_addr_q;
  logic [31:0]            weight_out_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out_tag_valid_q <= 1'b0;
      sample_out_group_q <= '0;
      sample_out_channel_q <= '0;
      sample_out_valid_q <= 1'b0;
      sample_out_i_q <= '0;
      sample_out_q_q <= '0;
      weight_out_valid_q <= 1'b0;
      weight_out_lane_q <= '0;
      weight_out_bank_q <= '0;
      weight_out_addr_q <= '0;
      weight_out_data_q <= '0;
    end else begin
      sample_out_tag_valid_q <= sample_in_tag_valid;
      sample_out_group_q <= sample_in_group;
      sample_out_channel_q <= sample_in_channel;
      sample_out_valid_q <= sample_in_valid;
      sample_out_i_q <= sample_in_i;
      sample_out_q_q <= sample_in_q;
      weight_out_valid_q <= weight_in_valid;
      weight_out_lane_q <= weight_in_lane;
      weight_out_bank_q <= weight_in_bank;
      weight_out_addr_q <= weight_in_addr;
      weight_out_data_q <= weight_in_data;
    end
  end

  assign sample_out_tag_valid = sample_out_tag_valid_q;
  assign sample_out_group = sample_out_group_q;
  assign sample_out_channel = sample_out_channel_q;
  assign sample_out_valid = sample_out_valid_q;
  assign sample_out_i = sample_out_i_q;
  assign sample_out_q = sample_out_q_q;
  assign weight_out_valid = weight_out_valid_q;
  assign weight_out_lane = weight_out_lane_q;
  assign weight_out_bank = weight_out_bank_q;
  assign weight_out_addr = weight_out_addr_q;
  assign weight_out_data = weight_out_data_q;

  // BEAM CHAIN
  // Odd lanes are the east lanes of their rows. A west lane ignores beam_in
  // and sends its own beam in the cycle after the lane unit gives it. An east
  // lane passes the west lane's beam from beam_in through the output register,
  // in the cycle in which its own lane unit gives its beam, and sends its own
  // in the next cycle. The lane unit holds its beam words for a whole group.
  logic                 east_q;
  logic                 own_valid_q;
  logic                 forward;
  logic                 own_send;
  logic                 beam_out_valid_q;
  logic [BEAM_BITS-1:0] beam_out_i_q;
  logic [BEAM_BITS-1:0] beam_out_q_q;

  assign forward = east_q && beam_in_valid;
  assign own_send = east_q ? own_valid_q : lane_beam_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_q <= 1'b0;
      own_valid_q <= 1'b0;
      beam_out_valid_q <= 1'b0;
      beam_out_i_q <= '0;
      beam_out_q_q <= '0;
    end else begin
      east_q <= lane_id[0];
      own_valid_q <= lane_beam_valid;
      beam_out_valid_q <= forward || own_send;
      if (forward) begin
        beam_out_i_q <= beam_in_i;
        beam_out_q_q <= beam_in_q;
      end else if (own_send) begin
        beam_out_i_q <= lane_beam_i;
        beam_out_q_q <= lane_beam_q;
      end
    end
  end

  // The west lane's beam and the own beam never meet on the chain. The check
  // starts 33 cycles after reset, since the state before the first reset is
  // random. It rests in shift, where the registers carry scan data.
  beam_chain_apart: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    $past(rst_n, 33) |-> !(forward && own_send));

  assign beam_out_valid = beam_out_valid_q;
  assign beam_out_i = beam_out_i_q;
  assign beam_out_q = beam_out_q_q;

endmodule
