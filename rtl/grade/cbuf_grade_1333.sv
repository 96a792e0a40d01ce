// Options of the 1.333 GHz grade, which reads and writes each prefix row once for two windows.
package cbuf_grade;

  localparam bit PREFIX_PAIR = 1'b1;   // prefix cut of release 4.1

  localparam bit BANK_GATES = 1'b1;   // clock gates on the configuration registers

endpackage
