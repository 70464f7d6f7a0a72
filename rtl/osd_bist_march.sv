// =============================================================================
// osd_bist_march.sv     March C- engine for a group of macros
// =============================================================================

module osd_bist_march #(
  parameter int ADDR_WIDTH = 6,
  parameter int DATA_WIDTH = 64,
  parameter int MACROS     = 1,
  parameter bit MASK_TEST  = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic [MACROS-1:0]            fail,

  // Shared test bus, one access a cycle
  output logic                         test_read,
  output logic                         test_write,
  output logic [ADDR_WIDTH-1:0]        test_addr,
  output logic [DATA_WIDTH-1:0]        test_wdata,
  output logic [DATA_WIDTH-1:0]        test_wmask,

  input  logic [MACROS*DATA_WIDTH-1:0] rdata
);

  // ---------------------------------------------------------------------------
  // Element table
  // ---------------------------------------------------------------------------

  // An operation is {write, odd data, even data}. The data bits fill the odd
  // and even bit positions of the word, and a read takes them as the
  // expected word.
  localparam logic [2:0] W0     = 3'b100;
  localparam logic [2:0] W1     = 3'b111;
  localparam logic [2:0] R0     = 3'b000;
  localparam logic [2:0] R1     = 3'b011;
  localparam logic [2:0] W_EVEN = 3'b111;
  localparam logic [2:0] R_EVEN = 3'b001;
  localparam logic [2:0] W_ODD  = 3'b110;

  localparam logic [2:0] LAST_ELEMENT = MASK_TEST ? 3'd7 : 3'd5;

  // {two operations, first, second}. Elements 6 and 7 write under the even
  // and the odd mask, flipping the masked bits and holding the rest, so a
  // mask bit stuck either way is read back.
  function automatic logic [6:0] element_entry(logic [2:0] element);
    case (element)
      3'd0:    element_entry = {1'b0, W0, W0};
      3'd1:    element_entry = {1'b1, R0, W1};
      3'd2:    element_entry = {1'b1, R1, W0};
      3'd3:    element_entry = {1'b1, R0, W1};
      3'd4:    element_entry = {1'b1, R1, W0};
      3'd5:    element_entry = {1'b0, R0, R0};
      3'd6:    element_entry = {1'b1, W_EVEN, R_EVEN};
      default: element_entry = {1'b1, W_ODD, R1};
    endcase
  endfunction

  function automatic logic element_descends(logic [2:0] element);
    element_descends = element == 3'd3 || element == 3'd4;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  second;
  logic                  issuing;
  logic [1:0]            drain;

  logic [6:0]            entry;
  logic                  element_down;
  logic                  element_pair;
  logic [2:0]            operation;
  logic                  last_address;

  assign entry        = element_entry(element);
  assign element_down = element_descends(element);
  assign element_pair = entry[6];
  assign operation    = second ? entry[2:0] : entry[5:3];
  assign last_address = element_down ? (address == '0) : (address == '1);

  // The last compare lands three cycles after the last access is issued,
  // so busy is held that long before done rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      issuing <= 1'b0;
      drain   <= 2'd0;
      element <= 3'd0;
      address <= '0;
      second  <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy    <= 1'b1;
        done    <= 1'b0;
        issuing <= 1'b1;
        element <= 3'd0;
        address <= '0;
        second  <= 1'b0;
      end
    end else if (issuing) begin
      if (element_pair && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= element_descends(element + 3'd1) ? '1 : '0;
        end else begin
          issuing <= 1'b0;
          drain   <= 2'd3;
        end
      end
    end else begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test bus registers
  // ---------------------------------------------------------------------------

  logic data_odd;
  logic data_even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_read  <= 1'b0;
      test_write <= 1'b0;
    end else begin
      test_read  <= issuing && !operation[2];
      test_write <= issuing && operation[2];
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= address;
    data_odd  <= operation[1];
    data_even <= operation[0];
  end

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_data
    assign test_wdata[i] = i % 2 == 1 ? data_odd : data_even;
  end

  // Without the mask elements every write is a whole-word write
  if (MASK_TEST) begin : g_mask
    logic mask_odd;
    logic mask_even;

    always_ff @(posedge clk) begin
      mask_odd  <= second || element != 3'd6;
      mask_even <= second || element != 3'd7;
    end

    for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_bit
      assign test_wmask[i] = i % 2 == 1 ? mask_odd : mask_even;
    end
  end else begin : g_whole
    assign test_wmask = '1;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Read data goes into its capture flop straight from the macro pins, and
  // is compared in the cycle after.
  logic                         check_early;
  logic                         check_late;
  logic [1:0]                   expect_early;
  logic [1:0]                   expect_late;
  logic [MACROS*DATA_WIDTH-1:0] captured;
  logic [DATA_WIDTH-1:0]        expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_early <= 1'b0;
      check_late  <= 1'b0;
    end else begin
      check_early <= test_read;
      check_late  <= check_early;
    end
  end

  always_ff @(posedge clk) begin
    expect_early <= {data_odd, data_even};
    expect_late  <= expect_early;
    captured     <= rdata;
  end

  for (genvar i = 0; i < DATA_WIDTH; i++) begin : g_expected
    assign expected[i] = i % 2 == 1 ? expect_late[1] : expect_late[0];
  end

  // The compare is an expression rather than a condition, so that an
  // unknown read in a four-state simulation makes the fail bit unknown
  // instead of passing.
  for (genvar m = 0; m < MACROS; m++) begin : g_fail
    always_ff @(posedge clk) begin
      if (!rst_n)
        fail[m] <= 1'b0;
      else if (start && !busy)
        fail[m] <= 1'b0;
      else
        fail[m] <= fail[m] | (check_late & (captured[m*DATA_WIDTH +: DATA_WIDTH] != expected));
    end
  end

endmodule
