`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 144;
  localparam int MARGIN = 16;
  localparam realtime PERIOD = 5.0ns;

  logic              clk = 1'b0;
  logic              aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int     length [CHAINS];
  int     inversions [CHAINS];
  string  clock_name [CHAINS];
  logic   observed [CHAINS][$];

  // both clocks at the shift rate, in phase
  always #(PERIOD / 2) begin
    clk = ~clk;
    aclk = ~aclk;
  end

  peterhead_dpd dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .duc_data      ('0),
    .duc_valid     (1'b0),
    .mute          (1'b1),
    .obs_data      ('0),
    .obs_valid     (1'b0),
    .dac_cell      (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // alternating, pairs, walking one and walking zero, then zeros
  // The walking bit sits in a different cycle for each chain, so crossed chains show.
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 32) begin
      return logic'((cycle + chain) % 2);
    end else if (cycle < 64) begin
      return logic'(((cycle + chain) / 2) % 2);
    end else if (cycle < 104) begin
      return logic'(cycle == 64 + 2 * chain + 3);
    end else if (cycle < PATTERN) begin
      return logic'(cycle != 104 + 2 * chain + 3);
    end
    return 1'b0;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // delay and polarity at which the whole pattern appears at the output
  function automatic string measure(int chain, int cycles);
    for (int delay = 1; delay + PATTERN - 1 < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int k = 0; k < PATTERN && matched; k++) begin
          matched = observed[chain][k + delay - 1] === (stimulus(chain, k) ^ polarity[0]);
        end
        if (matched) begin
          return $sformatf("%0d %s", delay, polarity ? "inverted" : "true");
        end
      end
    end
    return "none";
  endfunction

  initial begin
    string  file_name;
    string  header;
    int     file;
    int     index;
    int     count;
    int     flops;
    int     inverting;
    int     longest;
    int     cycles;
    int     failing;
    string  clock;
    string  first;
    string  last;
    bit     listed [CHAINS];

    // chains traced from the layout
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", file_name);
    end
    void'($fgets(header, file));
    count = 0;
    while ($fscanf(file, "%d %s %d %d %s %s", index, clock, flops, inverting, first, last) == 6) begin
      if (index < 0 || index >= CHAINS || listed[index] || flops < 1) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", index, file_name);
      end
      listed[index] = 1'b1;
      length[index] = flops;
      inversions[index] = inverting;
      clock_name[index] = clock;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "scan_shift: %0d chains in %s, %0d expected", count, file_name, CHAINS);
    end
    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + PATTERN + MARGIN;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stimulus(i, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i].push_back(scan_out[i]);
      end
    end

    // compare
    // After the shift edge of cycle n, the last flop holds the bit taken at edge n - length + 1.
    failing = 0;
    $display("chain  clock  length  output    measured        result");
    for (int i = 0; i < CHAINS; i++) begin
      automatic int errors = 0;
      automatic bit invert = inversions[i] % 2;
      for (int cycle = length[i] - 1; cycle < cycles; cycle++) begin
        if (observed[i][cycle] !== (stimulus(i, cycle - length[i] + 1) ^ invert)) begin
          errors++;
        end
      end
      $display("%5d  %s  %6d  %s  %s  %s", i, pad(clock_name[i], 5), length[i], pad(invert ? "inverted" : "true", 8),
               pad(measure(i, cycles), 14), errors == 0 ? "pass" : $sformatf("FAIL (%0d bits)", errors));
      if (errors != 0) begin
        failing++;
        $error("scan_shift: chain %0d does not shift %0d cycles end to end", i, length[i]);
      end
    end
    $display("scan_shift: %0d chains, %0d cycles, %0d failing", CHAINS, cycles, failing);
    $finish;
  end

endmodule
