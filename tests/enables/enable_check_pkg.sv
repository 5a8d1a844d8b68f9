package enable_check_pkg;

  localparam int SRAMS = 10;
  localparam int PRINT_LIMIT = 40;

  int registered = 0;
  int finished = 0;
  bit [SRAMS-1:0] identities = '0;
  int errors = 0;

  longint cycles_checked = 0;
  longint guard_cycles = -1;
  longint guard_longest = -1;
  int table_accesses = 0;
  int snapshots_done = 0;
  int snapshots_failed = 0;
  int memory_reads = 0;
  longint enabled [SRAMS];

  function automatic void report(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ENABLES ERROR %s", message);
    if (errors == PRINT_LIMIT) $display("ENABLES ERROR further errors are counted but not printed");
  endfunction

  // sram 0 to 7 are the tables, 8 the index memory and 9 the residual memory
  function automatic string sram_name(int sram);
    if (sram < 8) return $sformatf("table %0d", sram);
    return sram == 8 ? "index memory" : "residual memory";
  endfunction

  function automatic void register(int sram, string path);
    registered++;
    if (sram < 0) begin
      report($sformatf("no SRAM identity found in %s", path));
    end else if (identities[sram]) begin
      report($sformatf("%s is bound twice (%s)", sram_name(sram), path));
    end else begin
      identities[sram] = 1'b1;
    end
  endfunction

  // the last checker to finish prints the result of the run
  function automatic void finish(int sram, longint cycles, longint guard, longint longest, longint enabled_cycles);
    string counts;
    finished++;
    if (sram >= 0) enabled[sram] = enabled_cycles;
    if (guard_cycles < 0 || guard < guard_cycles) guard_cycles = guard;
    if (guard_longest < 0 || longest < guard_longest) guard_longest = longest;
    if (cycles > cycles_checked) cycles_checked = cycles;
    if (finished < registered) return;
    if (identities != '1) report($sformatf("%0d of %0d SRAMs have a checker", $countones(identities), SRAMS));
    counts = "";
    for (int s = 0; s < SRAMS; s++) begin
      if (identities[s]) counts = {counts, counts.len() == 0 ? "" : ", ", $sformatf("%s %0d", sram_name(s), enabled[s])};
    end
    $display("enables: enabled cycles of %s", counts);
    $display("enables: %0d of %0d SRAMs checked over %0d cycles, %0d table accesses, %0d snapshots done and %0d with error, %0d capture memory reads, %0d guard cycles (longest %0d), %0d errors",
             $countones(identities), SRAMS, cycles_checked, table_accesses, snapshots_done, snapshots_failed, memory_reads,
             guard_cycles, guard_longest, errors);
  endfunction

endpackage
