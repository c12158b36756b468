`timescale 1ns / 1ps

module register_map_tb;

  import fc_words_pkg::*;

  localparam int SCAN_CHAINS = 21;
  localparam int UNRECOGNIZED_SETS = 5;
  localparam int STRAY_DATA_WORDS = 3;

  logic core_clk = 0;
  logic mgmt_clk = 0;
  logic core_rst_n = 0;
  logic mgmt_rst_n = 0;

  logic [31:0] pcs_rx_data = '0;
  logic pcs_rx_ordered_set = 0;
  logic pcs_rx_valid = 0;
  logic pcs_rx_ready;
  logic [31:0] pcs_tx_data;
  logic pcs_tx_ordered_set;
  logic pcs_tx_valid;
  logic pcs_tx_ready = 1;
  logic [31:0] framer_rx_data = '0;
  logic framer_rx_start = 0;
  logic framer_rx_end = 0;
  logic [3:0] framer_rx_byte_enable = '0;
  logic framer_rx_valid = 0;
  logic framer_rx_ready;
  logic [31:0] framer_tx_data;
  logic framer_tx_start;
  logic framer_tx_end;
  logic [3:0] framer_tx_byte_enable;
  logic framer_tx_valid;
  logic framer_tx_ready = 1;
  logic reg_request;
  logic reg_write;
  logic [9:0] reg_address;
  logic [31:0] reg_write_data;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;
  logic scan_mode = 0;
  logic scan_enable = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  real core_period = 1.0;
  longint core_cycle = 0;

  penola_fcx dut (.*);

  register_master registers (.*);

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 mgmt_clk = 1;
      #5.0 mgmt_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  // watchdog
  initial begin
    while (core_cycle < 40000)
      @(posedge core_clk);
    report_error("watchdog: still running after 40000 cycles");
  end

  initial begin
    while (errors == 0)
      @(posedge core_clk);
    finish();
  end

  task automatic finish();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // one word on pcs_rx, driven and judged at the falling edge, where the registered ready is
  // the value that the next rising edge sees
  task automatic send_pcs_word(bit is_ordered_set, logic [31:0] word);
    bit taken;
    @(negedge core_clk);
    pcs_rx_data = word;
    pcs_rx_ordered_set = is_ordered_set;
    pcs_rx_valid = 1;
    do begin
      taken = pcs_rx_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    pcs_rx_valid = 0;
  endtask

  task automatic expect_register(int address, logic [31:0] expected);
    logic [31:0] value;
    bit completed;
    registers.access(0, 10'(address), '0, value, completed);
    if (!completed)
      report_error($sformatf("read of %03h dropped", address));
    else if (value !== expected)
      report_error($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  // Each unused address is read straight after a counter that holds a known count other than
  // zero, so that a read there must not return what the access before it read.
  int unused [] = '{'h006, 'h007, 'h00F, 'h01B, 'h01C, 'h01D, 'h01E, 'h01F, 'h02C, 'h02D, 'h02E, 'h02F,
                    'h034, 'h035, 'h036, 'h037, 'h038, 'h039, 'h03A, 'h03B, 'h03C, 'h03D, 'h03E, 'h03F,
                    'h040, 'h0FF, 'h3FF};

  initial begin
    // both resets at their minimum length
    #40.0;
    core_rst_n = 1;
    mgmt_rst_n = 1;
    repeat (8)
      @(posedge core_clk);

    // counts from the PCS receive side
    for (int index = 0; index < UNRECOGNIZED_SETS; index++)
      send_pcs_word(1, 32'hBC00_0001 + 32'(index));
    for (int index = 0; index < STRAY_DATA_WORDS; index++)
      send_pcs_word(0, 32'h1234_5670 + 32'(index));
    repeat (20)
      @(posedge core_clk);

    expect_register('h01A, UNRECOGNIZED_SETS);
    expect_register('h012, STRAY_DATA_WORDS);

    foreach (unused[index]) begin
      if (index % 2 == 0)
        expect_register('h01A, UNRECOGNIZED_SETS);
      else
        expect_register('h012, STRAY_DATA_WORDS);
      expect_register(unused[index], 0);
    end

    // counts unchanged by the reads
    expect_register('h01A, UNRECOGNIZED_SETS);
    expect_register('h012, STRAY_DATA_WORDS);
    finish();
  end

endmodule
