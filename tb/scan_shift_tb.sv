// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int SCAN_CHAINS = 40;
  localparam int WALK_BITS = 16;
  localparam int PATTERN_BITS = 2 * WALK_BITS;
  localparam int MAX_LENGTH = 500;
  localparam real HALF_PERIOD = 5.0;
  localparam int MAX_REPORTS = 20;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  kodiak_eca u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table: count, then length and polarity of each chain
  int unsigned chain_table [0:2*SCAN_CHAINS];
  int chain_length [SCAN_CHAINS];
  logic chain_inverts [SCAN_CHAINS];
  int checked_bits [SCAN_CHAINS];
  int errors = 0;

  // Walking one, then walking zero, each chain at its own offset
  function automatic logic stream_bit(int chain, int cycle);
    int position;
    position = chain % WALK_BITS;
    if (cycle < WALK_BITS) begin
      return logic'(cycle == position);
    end
    if (cycle < PATTERN_BITS) begin
      return logic'(cycle - WALK_BITS != position);
    end
    return 1'b0;
  endfunction

  initial begin
    string table_file;
    int longest;
    int cycles;
    logic expected;

    // Read the chains traced from the netlist
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    $readmemh(table_file, chain_table);
    if (chain_table[0] != SCAN_CHAINS) begin
      $fatal(1, "scan_shift: the table lists %0d chains, the netlist has %0d", chain_table[0], SCAN_CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      chain_length[chain] = chain_table[1 + 2 * chain];
      chain_inverts[chain] = chain_table[2 + 2 * chain][0];
      checked_bits[chain] = 0;
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has %0d flops", chain, chain_length[chain]);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS + 8;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", SCAN_CHAINS, longest,
             cycles, 2 * HALF_PERIOD);

    // Shift with scan_en held at 1, both clocks together
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD - 1.0);

      // Compare each full chain's output with the bit shifted in its length ago
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle + 1 >= chain_length[chain]) begin
          expected = stream_bit(chain, cycle + 1 - chain_length[chain]) ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $error("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected);
            end
          end
          checked_bits[chain]++;
        end
      end
      #1.0;
      clk = 1'b0;
      pclk = 1'b0;
      if ((cycle + 1) % 100 == 0) begin
        $display("scan_shift: cycle %0d of %0d, %0d mismatches", cycle + 1, cycles, errors);
      end
    end

    // Summary by chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("scan_shift: chain %2d %3d flops %s, %0d bits compared", chain, chain_length[chain],
               chain_inverts[chain] ? "inverting" : "true     ", checked_bits[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d mismatches", errors);
    end
    $display("scan_shift: PASS, %0d chains shifted", SCAN_CHAINS);
    $finish;
  end

endmodule
