// Temperature sensor, an analog block supplied as a black box.
module temp_sensor (
  input  logic       clk,
  input  logic       start,
  output logic [9:0] result,
  output logic       done,
  inout  wire        avdd,
  inout  wire        avss
);
endmodule
