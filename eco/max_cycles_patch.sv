// ============================================================================
// max_cycles_patch.sv   Logic that ECO 1 adds to the routed top
// ============================================================================

// The inputs are nets of the released top: the D pins and outputs of the
// CYCLES counter, the outputs of the busy and acknowledge registers, the D
// pins of the read data and ctl_clear registers, the egress registers behind
// window_done, the register port behind its input buffers, and the
// synchronized reset. Every scan flop of the top drives only an inverted
// output.
module max_cycles_patch (
  input  logic [31:0] cycles_next,
  input  logic [31:0] cycles_n,
  input  logic        busy_n,
  input  logic        start_next,
  input  logic [31:0] rdata_next,
  input  logic        reg_req,
  input  logic        ack_n,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic        out_valid_n,
  input  logic        out_last_n,
  input  logic        corr_ready,
  input  logic        reset_n,
  input  logic [31:0] max_cycles_n,
  output logic [31:0] max_cycles_next,
  output logic [31:0] rdata_next_eco
);

  logic [31:0] cycles;
  logic [31:0] max_cycles;
  logic        busy;
  logic        window_done;
  logic        read_max_cycles;

  assign cycles      = ~cycles_n;
  assign max_cycles  = ~max_cycles_n;
  assign busy        = !busy_n;
  assign window_done = !out_valid_n && !out_last_n && corr_ready;

  // The counter's next value arrives late, after its incrementer, so whether
  // it beats the held value is found from the counter's present value: the
  // next value is 0 at a window start (start_next) and when the count wraps,
  // one more than the present value while busy, and the present value
  // otherwise. start_next is ctl_clear's next value, a start out of reset.
  logic        wraps;
  logic        beats_held;
  logic        beats_zero;

  assign wraps      = busy && (&cycles);
  assign beats_held = !start_next && !wraps && (busy ? (cycles >= max_cycles) : (cycles > max_cycles));
  assign beats_zero = !start_next && !wraps && (busy || (cycles != '0));

  // A read of 0x07 first sampled at this edge clears the register before the
  // compare. It arrives late from the register port, so it selects between
  // the two outcomes last.
  logic        take_next;
  logic [31:0] held;

  assign read_max_cycles = reset_n && reg_req && ack_n && !reg_we && (reg_addr == 8'h07);
  assign take_next       = reset_n && window_done && (read_max_cycles ? beats_zero : beats_held);
  assign held            = (reset_n && !read_max_cycles && !take_next) ? max_cycles : '0;

  assign max_cycles_next = take_next ? cycles_next : held;

  // 0x07 read 0 in the released multiplexer, so its value is ORed in
  assign rdata_next_eco = rdata_next | (read_max_cycles ? max_cycles : '0);

endmodule
