// =============================================================================
// fakeregfile_64x64.sv    64x64 1R1W register file model
// =============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WIDTH = 64;

  logic [63:0] memory [0:63];
  logic [63:0] fault_mask;
  logic [63:0] mask_stuck_on;
  logic [63:0] mask_stuck_off;
  logic [63:0] read_word;
  logic        read_clash;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  realtime     read_time;
  realtime     read_time_held;
  realtime     write_time;
  realtime     clash_time;

  // Macro number from the instance path
  function automatic int token_digit(string path, string token);
    int digit;
    for (int i = 0; i + token.len() < path.len(); i++) begin
      if (path.substr(i, i + token.len() - 1) == token) begin
        digit = int'(path[i + token.len()]) - 48;
        if (digit >= 0 && digit <= 9)
          return digit;
      end
    end
    return -1;
  endfunction

  function automatic bit has_token(string path, string token);
    for (int i = 0; i + token.len() <= path.len(); i++)
      if (path.substr(i, i + token.len() - 1) == token)
        return 1'b1;
    return 1'b0;
  endfunction

  // A slice macro outside any u_slice<s> counts as slice 0, so that a
  // slice-level bench injects with the same numbers.
  function automatic int macro_number(string path);
    int slice;
    int collar;
    int bank;
    if (has_token(path, "u_ram_matrix"))
      return 32;
    if (has_token(path, "u_ram_llr"))
      return 33;
    if (has_token(path, "u_ram_hist"))
      return 34;
    if (has_token(path, "u_ram_pivot"))
      return 35;
    slice  = token_digit(path, "u_slice");
    collar = token_digit(path, "u_collar");
    bank   = token_digit(path, "u_bank");
    if (collar < 0 || bank < 0)
      return -1;
    if (slice < 0)
      slice = 0;
    return 8 * slice + 2 * collar + bank;
  endfunction

  // A mask fault K names macro K mod 36 and mask bit (K / 36) mod 64. The
  // bit is stuck disabled when (K / 2304) is even and stuck enabled when odd.
  initial begin
    string path;
    int    fault;
    int    mask_fault;
    path           = $sformatf("%m");
    fault_mask     = '0;
    mask_stuck_on  = '0;
    mask_stuck_off = '0;
    if ($value$plusargs("fault=%d", fault))
      if (fault >= 0 && fault % 36 == macro_number(path))
        fault_mask[(fault / 36) % WIDTH] = 1'b1;
    if ($value$plusargs("mask_fault=%d", mask_fault))
      if (mask_fault >= 0 && mask_fault % 36 == macro_number(path)) begin
        if ((mask_fault / 2304) % 2 == 1)
          mask_stuck_on[(mask_fault / 36) % WIDTH] = 1'b1;
        else
          mask_stuck_off[(mask_fault / 36) % WIDTH] = 1'b1;
      end
  end

  // Read and write of one word at one edge
  // The clocks may reach the model in either order within a time step, so
  // each port stamps its last access and the later one marks the clash.
  initial begin
    read_time      = -1.0;
    read_time_held = -1.0;
    write_time     = -1.0;
    clash_time     = -2.0;
    read_clash     = 1'b0;
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word      <= memory[raddr_in] ^ fault_mask;
      read_clash     <= write_time == $realtime && write_address == raddr_in;
      read_time       = $realtime;
      read_address    = raddr_in;
      read_time_held <= $realtime;
    end
  end

  logic [63:0] write_mask;

  assign write_mask = (wmask_in | mask_stuck_on) & ~mask_stuck_off;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~write_mask) | (wdata_in & write_mask);
      if (read_time == $realtime && read_address == waddr_in)
        clash_time <= $realtime;
      write_time    = $realtime;
      write_address = waddr_in;
    end
  end

  assign rdata_out = (read_clash || clash_time == read_time_held) ? 'x : read_word;

endmodule
