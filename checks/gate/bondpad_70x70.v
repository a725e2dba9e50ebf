// BOND PAD
// The bond pad has a layout view only. It is a plain input here, because the netlist ties the supply pads' bond pads to constants.
module bondpad_70x70 (pad);
  input pad;
endmodule
