// =============================================================================
// fakeram7_256x32.sv      256x32 single-port memory model
// =============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  localparam int WIDTH = 32;

  logic [31:0] memory [0:255];
  logic [31:0] fault_mask;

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

  initial begin
    string path;
    int    fault;
    path       = $sformatf("%m");
    fault_mask = '0;
    if ($value$plusargs("fault=%d", fault))
      if (fault >= 0 && fault % 36 == macro_number(path))
        fault_mask[(fault / 36) % WIDTH] = 1'b1;
  end

  // Read or whole-word write; rd_out holds across a write
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in] ^ fault_mask;
  end

endmodule
