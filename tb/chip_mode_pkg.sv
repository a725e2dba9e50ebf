// The chip's mode as its bench drives it, for the models that see only a macro's pins.
package chip_mode;

  bit test_mode = 1'b0;                       // the test_mode pad

endpackage
