`timescale 1ns / 1ps

module scan_view_tb;

  `include "scan_view_chains.svh"

  localparam realtime PERIOD = 5.0ns;
  localparam int LOADS = CODE_BITS;
  localparam int REPORTED = 20;

  logic              clk = 1'b0;
  logic              aclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  function automatic int code(int chain, int position);
    return chain * POSITIONS + position;
  endfunction

  // scan_in bit of a chain in one shift cycle
  // Every load takes LONGEST cycles, and a shorter chain gets zeros in front, so that all
  // chains end a load on the same edge. The bit for position p enters at cycle LONGEST - 1 - p
  // of the load and is inverted for odd p, since every flop inverts on its way there. After
  // the loads, a last run of zeros shifts the final load out.
  function automatic logic stimulus(int chain, int cycle);
    int load = cycle / LONGEST;
    int position = LONGEST - 1 - cycle % LONGEST;
    if (load >= LOADS || position >= length[chain]) begin
      return 1'b0;
    end
    return logic'((code(chain, position) >> load) & 1) ^ logic'(position % 2);
  endfunction

  function automatic logic [CODE_BITS-1:0] inverted_code(int chain, int position);
    return ~CODE_BITS'(code(chain, position));
  endfunction

  function automatic string describe(int chain, int position, logic [CODE_BITS-1:0] value);
    int held_chain = int'(value) / POSITIONS;
    int held_position = int'(value) % POSITIONS;
    if ($isunknown(value)) begin
      return $sformatf("held %b", value);
    end else if (held_chain < CHAINS && held_position < length[held_chain]) begin
      return $sformatf("held the code of chain %0d position %0d", held_chain, held_position);
    end else if (value == inverted_code(chain, position)) begin
      return "held its own code inverted";
    end
    return $sformatf("held code %0d, which no flop has", value);
  endfunction

  logic             state [FLOPS];
  logic [CODE_BITS-1:0] held [FLOPS];
  int               flop_errors [FLOPS];

  initial begin
    int cycles;
    int reads;
    int mismatches;
    int out_bits;
    int out_mismatches;
    int wrong_flops;
    int inverted_flops;
    int reported;

    $display("scan_view: %0d chains, %0d flops, longest %0d, %0d loads for %0d-bit codes (chain * %0d + position)",
             CHAINS, FLOPS, LONGEST, LOADS, CODE_BITS, POSITIONS);
    foreach (flop_errors[i]) begin
      flop_errors[i] = 0;
    end
    reads = 0;
    mismatches = 0;
    out_bits = 0;
    out_mismatches = 0;
    wrong_flops = 0;
    inverted_flops = 0;
    reported = 0;
    cycles = (LOADS + 1) * LONGEST;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stimulus(i, cycle);
      end
      @(posedge clk);
      @(negedge clk);

      // scan_out after this edge shows the bit taken length - 1 edges before, inverted once per flop
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1) begin
          out_bits++;
          if (scan_out[i] !== (stimulus(i, cycle - length[i] + 1) ^ logic'(length[i] % 2))) begin
            out_mismatches++;
            if (reported < REPORTED) begin
              reported++;
              $display("scan_view: scan_out[%0d] is %b after shift cycle %0d", i, scan_out[i], cycle);
            end
          end
        end
      end

      // every flop after each load, read at its output pin, which is the inverse of its state
      if (cycle % LONGEST == LONGEST - 1 && cycle / LONGEST < LOADS) begin
        automatic int load = cycle / LONGEST;
        read_flops(state);
        for (int i = 0; i < CHAINS; i++) begin
          for (int position = 0; position < length[i]; position++) begin
            automatic int flop = first[i] + position;
            automatic logic expected = logic'((code(i, position) >> load) & 1);
            reads++;
            held[flop][load] = ~state[flop];
            if (held[flop][load] !== expected) begin
              mismatches++;
              flop_errors[flop]++;
            end
          end
        end
      end
    end

    // flops that held another code
    for (int i = 0; i < CHAINS; i++) begin
      for (int position = 0; position < length[i]; position++) begin
        automatic int flop = first[i] + position;
        if (flop_errors[flop] == 0) begin
          continue;
        end
        wrong_flops++;
        if (held[flop] === inverted_code(i, position)) begin
          inverted_flops++;
        end
        if (wrong_flops <= REPORTED) begin
          $display("scan_view: %s, chain %0d position %0d in the view, %s", flop_name[flop], i, position,
                   describe(i, position, held[flop]));
        end
      end
    end

    $display("scan_view: %0d flops with another code, %0d of them holding their own code inverted",
             wrong_flops, inverted_flops);
    $display("scan_view: flops of the netlist left out of the chains: %0d, differences from the netlist: %0d",
             LEFT_OUT, NETLIST_DIFFERENCES);
    if (mismatches != 0 || out_mismatches != 0 || NETLIST_DIFFERENCES != 0) begin
      $error("scan_view: the view does not match the netlist");
    end
    $display("scan_view: %0d flops in %0d chains over %0d loads, %0d flop reads, %0d mismatches, %0d of %0d scan_out bits mismatched, %0d netlist differences",
             FLOPS, CHAINS, LOADS, reads, mismatches, out_mismatches, out_bits, NETLIST_DIFFERENCES);
    $finish;
  end

endmodule
