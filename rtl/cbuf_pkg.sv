// Shared sizes, field layouts and pipeline offsets of the operand buffer.
package cbuf_pkg;

  // SIZES
  localparam int LANES = 16;                 // PE lanes a window
  localparam int DECODE_LANES = 4;           // index words a window
  localparam int OP_WIDTH = 17 * LANES;      // pe_op_data
  localparam int PE_CREDITS = 8;             // PE operand queue depth
  localparam int MAX_WINDOWS = 512;          // windows a buffer holds
  localparam int INDEX_WINDOWS = 1024;       // index rows in the index buffer

  // PIPELINE
  // Launch to activation register; the index read follows the launch by DECOMP_LATENCY - 3.
  localparam int DECOMP_LATENCY = 6;

  // OPCODES
  localparam logic [3:0] OP_WRITE_INDEX  = 4'h1;
  localparam logic [3:0] OP_WRITE_BASE   = 4'h2;
  localparam logic [3:0] OP_WRITE_DELTA  = 4'h3;
  localparam logic [3:0] OP_WRITE_LINES  = 4'h4;
  localparam logic [3:0] OP_WRITE_PREFIX = 4'h5;
  localparam logic [3:0] OP_SET_LAYER    = 4'h6;
  localparam logic [3:0] OP_SET_DICT     = 4'h7;
  localparam logic [3:0] OP_OPEN_OUTPUT  = 4'h8;
  localparam logic [3:0] OP_RUN          = 4'h9;
  localparam logic [3:0] OP_READ_LINES   = 4'hA;
  localparam logic [3:0] OP_READ_PREFIX  = 4'hB;
  localparam logic [3:0] OP_READ_STATUS  = 4'hC;

  // DICTIONARY KINDS
  localparam logic [2:0] KIND_ZERO     = 3'd0;
  localparam logic [2:0] KIND_CONST    = 3'd1;
  localparam logic [2:0] KIND_SIGNED4  = 3'd2;
  localparam logic [2:0] KIND_UNSIGNED4 = 3'd3;
  localparam logic [2:0] KIND_HIGH4    = 3'd4;

  // A buffer's dictionary: entry e in bits 11e+10:11e, kind in the low 3 bits, constant above
  localparam int DICT_WIDTH = 33;

endpackage
