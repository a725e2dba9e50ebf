// Arctangent table of the CORDIC, one turn = 2**20.
module cordic_angle (
  input  logic [3:0]  index,
  output logic [19:0] angle
);

  always_comb begin
    case (index)
      4'd0:    angle = 20'd131072;
      4'd1:    angle = 20'd77376;
      4'd2:    angle = 20'd40884;
      4'd3:    angle = 20'd20753;
      4'd4:    angle = 20'd10417;
      4'd5:    angle = 20'd5213;
      4'd6:    angle = 20'd2607;
      4'd7:    angle = 20'd1304;
      4'd8:    angle = 20'd652;
      4'd9:    angle = 20'd326;
      4'd10:   angle = 20'd163;
      4'd11:   angle = 20'd81;
      4'd12:   angle = 20'd41;
      4'd13:   angle = 20'd20;
      4'd14:   angle = 20'd10;
      default: angle = 20'd5;
    endcase
  end

endmodule
