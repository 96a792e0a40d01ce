// Options of the 1.2 GHz levels, which read each prefix row once a window.
package cbuf_grade;

  localparam bit PREFIX_PAIR = 1'b0;

  localparam bit BANK_GATES = 1'b0;

endpackage
