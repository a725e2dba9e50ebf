// Launches of the sensor's start against its model's launch window.
module sensor_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 312.5ns;

  logic clk = 1'b0;
  logic start = 1'b0;
  wire [9:0] result;
  wire       done;
  wire       avdd;
  wire       avss;
  string     launch;

  temp_sensor u_sensor (
    .clk    (clk),
    .start  (start),
    .result (result),
    .done   (done),
    .avdd   (avdd),
    .avss   (avss)
  );

  task automatic run_periods(input int count);
    repeat (count) begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
  endtask

  // The launch comes 5 ns (on time) or 100 ns (late) after a falling edge. A late launch with the clock then
  // held low, as test mode holds it, is never sampled.
  initial begin
    if (!$value$plusargs("launch=%s", launch)) begin
      $fatal(1, "no +launch= given");
    end
    run_periods(4);
    case (launch)
      "on_time": #5ns start = 1'b1;
      "late":    #100ns start = 1'b1;
      "held": begin
        #100ns start = 1'b1;
        #50ns start = 1'b0;
        #40ns start = 1'b1;
        #1us;
        $display("SENSOR MODEL DONE");
        $finish;
      end
      default: $fatal(1, "unknown launch %s", launch);
    endcase
    #300ns;
    run_periods(3);
    $display("SENSOR MODEL DONE");
    $finish;
  end

endmodule
