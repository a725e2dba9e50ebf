// Host registers, status flags and interrupt.
module reg_file
  import patina_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        rsp_valid,
  output logic [15:0] rsp_rdata,
  input  logic        locked,
  input  logic        output_valid,
  input  logic        refill_busy,
  input  logic        sensor_busy,
  input  logic        frame_miss_pulse,
  input  logic        refill_done_pulse,
  input  logic        overrun_pulse,
  input  logic        sensor_done_pulse,
  input  logic        sensor_result_valid,
  input  logic [9:0]  sensor_result,
  output logic [4:0]  out_shift,
  output logic [15:0] roll,
  output logic [15:0] sound_speed,
  output logic [15:0] swath_start,
  output logic [15:0] swath_step,
  output logic [15:0] pitch_f0,
  output logic [15:0] pitch_fs,
  output logic        taper_write,
  output logic [5:0]  taper_addr,        // host write and read-back
  output logic [15:0] taper_wdata,
  input  logic [15:0] taper_rdata,
  output logic        sensor_request,
  output logic        irq
);

  // ADDRESS MAP
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CONTROL     = 7'h01;
  localparam logic [6:0] ADDR_STATUS      = 7'h02;
  localparam logic [6:0] ADDR_FLAGS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE  = 7'h04;
  localparam logic [6:0] ADDR_ROLL        = 7'h05;
  localparam logic [6:0] ADDR_SOUND_SPEED = 7'h06;
  localparam logic [6:0] ADDR_SWATH_START = 7'h07;
  localparam logic [6:0] ADDR_SWATH_STEP  = 7'h08;
  localparam logic [6:0] ADDR_PITCH_F0    = 7'h09;
  localparam logic [6:0] ADDR_PITCH_FS    = 7'h0a;
  localparam logic [6:0] ADDR_SENSOR      = 7'h0b;

  localparam logic [15:0] RESET_SOUND_SPEED = 16'd1500;
  localparam logic [15:0] RESET_SWATH_START = 16'hd555;
  localparam logic [15:0] RESET_SWATH_STEP  = 16'd171;
  localparam logic [15:0] RESET_PITCH_F0    = 16'd750;
  // CHIP_ID and RESET_PITCH_FS come from the package, because they differ between the products.

  localparam int FLAG_BITS = 6;

  // The kit has no usable flip-flop with an asynchronous set, so registers
  // whose reset value holds ones are stored as the value XOR that reset value.
  logic [4:0]  out_shift_q;
  logic [15:0] roll_q;
  logic [15:0] sound_speed_q;
  logic [15:0] swath_start_q;
  logic [15:0] swath_step_q;
  logic [15:0] pitch_f0_q;
  logic [15:0] pitch_fs_q;
  logic [FLAG_BITS-1:0] flags_q;
  logic [FLAG_BITS-1:0] irq_enable_q;
  logic        locked_last_q;

  logic write;
  logic taper_blocked;
  logic [FLAG_BITS-1:0] flag_events;
  logic [FLAG_BITS-1:0] flag_clear;
  logic refill_restart;
  logic [15:0] read_data;

  assign write = req_valid & req_write;
  assign taper_write = write & req_addr[6] & ~refill_busy;
  assign taper_blocked = write & req_addr[6] & refill_busy;

  // CONTROL AND STEERING REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift_q <= '0;
      irq_enable_q <= '0;
      roll_q <= '0;
      sound_speed_q <= '0;
      swath_start_q <= '0;
      swath_step_q <= '0;
      pitch_f0_q <= '0;
      pitch_fs_q <= '0;
    end else if (write) begin
      case (req_addr)
        ADDR_CONTROL: begin
          out_shift_q <= req_wdata[4:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable_q <= req_wdata[FLAG_BITS-1:0];
        end
        ADDR_ROLL: begin
          roll_q <= req_wdata;
        end
        ADDR_SOUND_SPEED: begin
          sound_speed_q <= req_wdata ^ RESET_SOUND_SPEED;
        end
        ADDR_SWATH_START: begin
          swath_start_q <= req_wdata ^ RESET_SWATH_START;
        end
        ADDR_SWATH_STEP: begin
          swath_step_q <= req_wdata ^ RESET_SWATH_STEP;
        end
        ADDR_PITCH_F0: begin
          pitch_f0_q <= req_wdata ^ RESET_PITCH_F0;
        end
        ADDR_PITCH_FS: begin
          pitch_fs_q <= req_wdata ^ RESET_PITCH_FS;
        end
        default: begin
        end
      endcase
    end
  end

  assign out_shift = out_shift_q;
  assign roll = roll_q;
  assign sound_speed = sound_speed_q ^ RESET_SOUND_SPEED;
  assign swath_start = swath_start_q ^ RESET_SWATH_START;
  assign swath_step = swath_step_q ^ RESET_SWATH_STEP;
  assign pitch_f0 = pitch_f0_q ^ RESET_PITCH_F0;
  assign pitch_fs = pitch_fs_q ^ RESET_PITCH_FS;

  // FLAGS AND INTERRUPT
  // The set term equals the generator's restart of a busy refill, because refill_busy is its busy register.
  assign refill_restart = refill_busy & locked & ~locked_last_q;
  assign flag_events = {refill_restart, sensor_done_pulse, taper_blocked, overrun_pulse, refill_done_pulse, frame_miss_pulse};
  assign flag_clear = (write && req_addr == ADDR_FLAGS) ? req_wdata[FLAG_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
      locked_last_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      flags_q <= (flags_q & ~flag_clear) | flag_events;
      locked_last_q <= locked;
      irq <= |(flags_q & irq_enable_q);
    end
  end

  // SENSOR REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_request <= 1'b0;
    end else begin
      sensor_request <= write & (req_addr == ADDR_SENSOR) & req_wdata[0];
    end
  end

  // TAPER PORT
  // The table sits in the weight generator beside its reader. Its read-back is
  // combinational, so a taper read is answered in the same cycle as any other.
  assign taper_addr = req_addr[5:0];
  assign taper_wdata = req_wdata;

  // READ
  always_comb begin
    read_data = '0;
    if (req_addr[6]) begin
      read_data = taper_rdata;
    end else begin
      case (req_addr)
        ADDR_ID: begin
          read_data = CHIP_ID;
        end
        ADDR_CONTROL: begin
          read_data = {11'd0, out_shift_q};
        end
        ADDR_STATUS: begin
          read_data = {12'd0, sensor_busy, refill_busy, output_valid, locked};
        end
        ADDR_FLAGS: begin
          read_data = {10'd0, flags_q};
        end
        ADDR_IRQ_ENABLE: begin
          read_data = {10'd0, irq_enable_q};
        end
        ADDR_ROLL: begin
          read_data = roll;
        end
        ADDR_SOUND_SPEED: begin
          read_data = sound_speed;
        end
        ADDR_SWATH_START: begin
          read_data = swath_start;
        end
        ADDR_SWATH_STEP: begin
          read_data = swath_step;
        end
        ADDR_PITCH_F0: begin
          read_data = pitch_f0;
        end
        ADDR_PITCH_FS: begin
          read_data = pitch_fs;
        end
        ADDR_SENSOR: begin
          read_data = {sensor_result_valid, 5'd0, sensor_result};
        end
        default: begin
          read_data = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= req_valid;
      rsp_rdata <= read_data;
    end
  end

endmodule
