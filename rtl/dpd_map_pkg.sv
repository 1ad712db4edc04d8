// Register map shared by the hclk and clk_qtr sides

package dpd_map_pkg;

  localparam logic [31:0] ID_VALUE = 32'h5544_5044;

  // Registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_TABLE_SELECT = 16'h0008;
  localparam logic [15:0] ADDRESS_ENV_DELAY = 16'h000C;
  localparam logic [15:0] ADDRESS_LOOP_DELAY = 16'h0010;
  localparam logic [15:0] ADDRESS_CORR_FLOOR = 16'h0014;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h001C;

  // ENV_DELAY generation. A capture and its pass take at most 1,056 clk_qtr periods and every
  // ENV_DELAY change takes at least four on the command channel, so the count cannot come
  // round to an outstanding update's generation.
  localparam int GEN_BITS = 10;

  // Internal command addresses, refused from AHB
  localparam logic [15:0] ADDRESS_DELAY_GENERATION = 16'hFFF8;
  localparam logic [15:0] ADDRESS_CONFIG_DONE = 16'hFFFC;

  // Windows
  function automatic logic is_fir_coef(logic [15:0] address);
    return address >= 16'h0020 && address <= 16'h002F;
  endfunction

  function automatic logic is_corr_sum(logic [15:0] address);
    return address >= 16'h0040 && address <= 16'h007F;
  endfunction

  function automatic logic is_detrough(logic [15:0] address);
    return address >= 16'h0100 && address <= 16'h01FF;
  endfunction

  function automatic logic is_table(logic [15:0] address);
    return address >= 16'h2000 && address <= 16'h3FFF;
  endfunction

  function automatic logic is_capture(logic [15:0] address);
    return address >= 16'h4000 && address <= 16'h6FFF;
  endfunction

  // Registers of record
  function automatic logic is_record(logic [15:0] address);
    logic single;
    single = address == ADDRESS_CTRL
          || address == ADDRESS_TABLE_SELECT
          || address == ADDRESS_ENV_DELAY
          || address == ADDRESS_LOOP_DELAY
          || address == ADDRESS_CORR_FLOOR;
    return single || is_fir_coef(address) || is_detrough(address);
  endfunction

endpackage
