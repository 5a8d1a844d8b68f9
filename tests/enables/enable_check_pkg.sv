package enable_check_pkg;

  localparam int SRAMS = 10;
  localparam int TABLES = 8;
  localparam int INDEX_MEMORY = 8;
  localparam int RESIDUAL_MEMORY = 9;
  localparam int SNAPSHOT_WORDS = 256;
  localparam int TABLE_PAIRS = 512;
  localparam int HISTORY = 64;
  localparam int PRINT_LIMIT = 40;

  // why an SRAM is expected to be enabled at an edge
  typedef enum int {
    CAUSE_NONE,
    CAUSE_LOOKUP,
    CAUSE_TABLE_READ,
    CAUSE_TABLE_WRITE,
    CAUSE_INDEX_WRITE,
    CAUSE_RESIDUAL_WRITE,
    CAUSE_CORRELATOR_READ,
    CAUSE_FIRMWARE_READ
  } cause_t;

  typedef enum int {
    CAPTURE_IDLE,
    CAPTURE_ARMED,
    CAPTURE_WINDOW,
    CAPTURE_CORRELATING
  } capture_state_t;

  typedef enum int {
    ACCESS_TABLE,
    ACCESS_MEMORY,
    ACCESS_CONTROL
  } access_kind_t;

  // port values just before a clk edge
  typedef struct {
    bit aclk_edge;
    bit rst_low;
    bit aresetn_low;
    bit duc_valid;
    bit mute;
    bit obs_valid;
    bit write_taken;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    bit read_taken;
    logic [15:0] read_address;
    bit write_response;
    logic [1:0] write_resp;
    bit read_response;
    logic [1:0] read_resp;
    logic [31:0] read_data;
  } port_sample_t;

  // checkers and results
  int registered = 0;
  int finished = 0;
  bit [SRAMS-1:0] identities = '0;
  bit model_claimed = 1'b0;
  int errors = 0;
  string run_name = "";
  int corr_width = 0;
  int slices = 1;

  // enables seen at the last edge, written by each checker
  bit seen_enable [SRAMS];
  bit seen_write [SRAMS];

  // enables expected at the last edge
  bit expect_enable [SRAMS];
  bit expect_write [SRAMS];
  cause_t expect_cause [SRAMS];

  // edges
  longint edge_count = 0;
  longint compare_from = -1;
  longint compared = 0;
  longint last_compared = -1;

  // port history, indexed by edge modulo HISTORY
  bit rst_low_at [HISTORY];
  bit aresetn_low_at [HISTORY];
  bit duc_valid_at [HISTORY];
  bit mute_at [HISTORY];
  bit obs_valid_at [HISTORY];
  bit core_reset_at [HISTORY];
  bit hold_at [HISTORY];

  // DELAY as written through the slave
  logic [11:0] delay_register = '0;
  bit delay_known = 1'b0;
  longint delay_write_edge = -1;
  logic [11:0] delay_write_data;
  logic [1:0] delay_write_strobe;

  // transfer between handshake and response
  bit transfer_open = 1'b0;
  bit transfer_write;
  logic [15:0] transfer_address;
  longint transfer_edge;

  // core access in flight
  bit access_live = 1'b0;
  access_kind_t access_kind;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [3:0] access_strobe;
  int access_table;
  int access_pair;
  int access_memory;
  bit access_arm;
  longint access_edge;
  longint access_first_hold;
  bit access_dropped;
  bit access_started;
  bit access_read_done;
  bit access_write_done;
  bit access_port_lost;
  bit arm_pending = 1'b0;

  // table words as the ports have shown them, one byte-known mask a word
  logic [31:0] shadow_value [TABLES][TABLE_PAIRS];
  bit [3:0] shadow_known [TABLES][TABLE_PAIRS];
  bit cut_written [int];

  // capture
  capture_state_t capture_state = CAPTURE_IDLE;
  longint armed_edge;
  longint window_edge;
  longint correlate_edge;
  int delay_words;
  int delay_lanes;
  int last_word;

  // writes and reads of one capture as seen at the pins
  bit tally_open = 1'b0;
  bit tally_failed;
  longint tally_window;
  longint tally_armed;
  int tally_error_word;
  longint tally_error_edge;
  int tally_expect_index;
  int tally_expect_residual;
  longint tally_expect_last;
  longint tally_end_edge;
  int tally_index_writes;
  int tally_residual_writes;
  int tally_index_reads;
  int tally_residual_reads;
  longint tally_last_write;

  // counts
  longint enabled_cycles [SRAMS];
  longint lookup_cycles = 0;
  int core_resets = 0;
  int control_resets = 0;
  int table_reads = 0;
  int table_writes = 0;
  int port_lost = 0;
  int cut_nothing = 0;
  int cut_read = 0;
  int cut_both = 0;
  int readbacks = 0;
  int cut_readbacks = 0;
  int snapshots_done = 0;
  int snapshots_failed = 0;
  int snapshots_reset = 0;
  int correlator_reads = 0;
  int firmware_reads = 0;
  int firmware_refused = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ENABLES ERROR %s", message);
    if (errors == PRINT_LIMIT) $display("ENABLES ERROR further errors are counted but not printed");
  endfunction

  function automatic void fail(string message);
    report($sformatf("cycle %0d: %s", edge_count, message));
  endfunction

  // sram 0 to 7 are the tables, 8 the index memory and 9 the residual memory
  function automatic string sram_name(int sram);
    if (sram < TABLES) return $sformatf("table %0d", sram);
    if (sram == INDEX_MEMORY) return "index memory";
    return "residual memory";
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

  function automatic bit at(ref bit history [HISTORY], input longint edge_number);
    if (edge_number < 1) return 1'b0;
    return history[edge_number % HISTORY];
  endfunction

  function automatic string access_text();
    string kind;
    kind = "read";
    if (access_write) kind = "write";
    return $sformatf("%s of 0x%04h accepted at cycle %0d", kind, access_address, access_edge);
  endfunction

  function automatic string cause_text(int sram, cause_t cause);
    longint word;
    case (cause)
      CAUSE_LOOKUP: return "lookup of the unmuted word in stage 2";
      CAUSE_TABLE_READ: return {"read step of the table ", access_text()};
      CAUSE_TABLE_WRITE: return {"write step of the table ", access_text()};
      CAUSE_INDEX_WRITE: return $sformatf("index word %0d of the capture from cycle %0d", edge_count - window_edge - 3, window_edge);
      CAUSE_RESIDUAL_WRITE: begin
        word = edge_count - window_edge - 3 - delay_words;
        return $sformatf("residual word %0d of the capture from cycle %0d", word, window_edge);
      end
      CAUSE_CORRELATOR_READ: begin
        word = (edge_count - correlate_edge - 1) / slices;
        return $sformatf("correlator read %0d of the snapshot correlated from cycle %0d", word, correlate_edge);
      end
      CAUSE_FIRMWARE_READ: return {"firmware ", access_text()};
      default: begin
        if (at(core_reset_at, edge_count - 1)) return "in a core reset";
        if (sram < TABLES && access_live) return {"no lookup and no step of the ", access_text()};
        if (sram < TABLES) return "no lookup and no table access";
        case (capture_state)
          CAPTURE_ARMED: return $sformatf("armed at cycle %0d, before the index window", armed_edge);
          CAPTURE_WINDOW: return $sformatf("outside its window in the capture from cycle %0d", window_edge);
          CAPTURE_CORRELATING: return $sformatf("between correlator reads of the snapshot correlated from cycle %0d", correlate_edge);
          default: begin
            if (access_live) return {"capture idle, no read step of the ", access_text()};
            return "capture idle and no capture memory read";
          end
        endcase
      end
    endcase
  endfunction

  function automatic string enable_text(bit enable, bit write);
    string text;
    text = "no enable";
    if (enable) text = "a read";
    if (enable && write) text = "a write";
    return text;
  endfunction

  function automatic void expect_access(int sram, bit write, cause_t cause);
    expect_enable[sram] = 1'b1;
    expect_write[sram] = write;
    expect_cause[sram] = cause;
  endfunction

  // table words
  function automatic void shadow_write(int table_number, int pair, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        shadow_value[table_number][pair][8*b +: 8] = data[8*b +: 8];
        shadow_known[table_number][pair][b] = 1'b1;
      end
    end
  endfunction

  function automatic void shadow_read(int table_number, int pair, logic [31:0] data);
    int key;
    logic [31:0] mask;
    string which;
    key = table_number * TABLE_PAIRS + pair;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{shadow_known[table_number][pair][b]}};
    readbacks++;
    if (((data ^ shadow_value[table_number][pair]) & mask) != '0) begin
      if (cut_written.exists(key)) begin
        which = "the old word";
        if (cut_written[key]) which = "the new word";
        fail($sformatf("table %0d word %0d reads 0x%08h after a write cut by a reset, expected %s 0x%08h (bytes %b)",
                       table_number, pair, data, which, shadow_value[table_number][pair], shadow_known[table_number][pair]));
      end else begin
        fail($sformatf("table %0d word %0d reads 0x%08h, expected 0x%08h (bytes %b) from the writes seen",
                       table_number, pair, data, shadow_value[table_number][pair], shadow_known[table_number][pair]));
      end
    end
    if (cut_written.exists(key)) begin
      cut_readbacks++;
      cut_written.delete(key);
    end
    shadow_write(table_number, pair, data, 4'hF);
  endfunction

  // a transfer accepted by the slave
  function automatic void open_transfer(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    if (transfer_open) fail($sformatf("0x%04h accepted while the transfer of 0x%04h accepted at cycle %0d has no response",
                                      address, transfer_address, transfer_edge));
    transfer_open = 1'b1;
    transfer_write = write;
    transfer_address = address;
    transfer_edge = edge_count;

    if (write && address[15:8] == 8'h00 && address[7:2] == 6'd2) begin
      delay_write_edge = edge_count + 2;
      delay_write_data = data[11:0];
      delay_write_strobe = strobe[1:0];
    end

    if (address[15:14] != 2'b01 && !(!write && address[15:13] == 3'b100)
        && !(write && address[15:8] == 8'h00 && address[7:2] == 6'd1)) begin
      return;
    end
    if (access_live) fail($sformatf("0x%04h accepted while the %s is in progress", address, access_text()));
    access_live = 1'b1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_edge = edge_count;
    access_first_hold = -1;
    access_dropped = 1'b0;
    access_started = 1'b0;
    access_read_done = 1'b0;
    access_write_done = 1'b0;
    access_port_lost = 1'b0;
    access_table = int'(address[13:11]);
    access_pair = int'(address[10:2]);
    access_memory = address[12] ? RESIDUAL_MEMORY : INDEX_MEMORY;
    access_arm = 1'b0;
    if (address[15:14] == 2'b01) begin
      access_kind = ACCESS_TABLE;
    end else if (!write && address[15:13] == 3'b100) begin
      access_kind = ACCESS_MEMORY;
    end else begin
      access_kind = ACCESS_CONTROL;
      access_arm = strobe[0] && data[0];
    end
  endfunction

  function automatic bit access_complete();
    if (access_kind == ACCESS_TABLE && access_write) return access_write_done;
    return access_read_done;
  endfunction

  // a response taken by the master
  function automatic void close_transfer(bit write, logic [1:0] response, logic [31:0] data);
    bit okay;
    string missing;
    if (!transfer_open || transfer_write != write) begin
      if (write) fail("write response with no write in progress");
      else fail("read response with no read in progress");
      return;
    end
    transfer_open = 1'b0;
    if (!access_live || access_edge != transfer_edge || access_kind == ACCESS_CONTROL) return;
    okay = response == 2'b00;
    if (okay && !access_complete()) begin
      missing = "read";
      if (access_read_done) missing = "write";
      fail($sformatf("OKAY for the %s, which had no %s step", access_text(), missing));
    end
    if (!okay && access_first_hold < 0 && access_complete()) begin
      fail($sformatf("SLVERR for the %s, which had its SRAM in every step and no reset", access_text()));
    end
    if (access_kind == ACCESS_MEMORY && !okay && access_first_hold < 0) firmware_refused++;
    if (access_kind == ACCESS_TABLE && !write && okay) shadow_read(access_table, access_pair, data);
  endfunction

  // an access leaves the model once its steps are over and its transfer has closed or been dropped
  function automatic void retire_access();
    longint last_step;
    bit cut;
    if (!access_live) return;
    last_step = access_edge + (access_kind == ACCESS_TABLE && access_write ? 6 : 4);
    if (edge_count < last_step || (transfer_open && transfer_edge == access_edge)) return;
    access_live = 1'b0;
    cut = access_first_hold >= 0 || access_dropped;
    if (access_kind != ACCESS_TABLE) return;
    if (access_port_lost) port_lost++;
    if (!cut) return;
    if (access_write_done) cut_both++;
    else if (access_read_done) cut_read++;
    else cut_nothing++;
    if (access_write) cut_written[access_table * TABLE_PAIRS + access_pair] = access_write_done;
  endfunction

  // writes and reads of one capture, compared with the rule when it ends
  function automatic void tally_start();
    tally_open = 1'b1;
    tally_failed = 1'b0;
    tally_window = window_edge;
    tally_armed = armed_edge;
    tally_end_edge = -1;
    tally_index_writes = 0;
    tally_residual_writes = 0;
    tally_index_reads = 0;
    tally_residual_reads = 0;
    tally_last_write = -1;
  endfunction

  function automatic void tally_close(string why);
    string counts;
    tally_open = 1'b0;
    counts = $sformatf("%0d index and %0d residual writes, the last at cycle %0d", tally_index_writes,
                       tally_residual_writes, tally_last_write);
    if (tally_failed) begin
      $display("enables: capture armed at cycle %0d, index word 0 taken at cycle %0d, ERROR at cycle %0d after word %0d: %s",
               tally_armed, tally_window, tally_error_edge, tally_error_word, counts);
      if (tally_index_writes != tally_expect_index || tally_residual_writes != tally_expect_residual
          || tally_last_write != tally_expect_last) begin
        report($sformatf("cycle %0d: capture with ERROR at cycle %0d after word %0d made %s up to %s, expected %0d, %0d and cycle %0d",
                         edge_count, tally_error_edge, tally_error_word, counts, why, tally_expect_index,
                         tally_expect_residual, tally_expect_last));
      end
    end else if (tally_index_writes != SNAPSHOT_WORDS || tally_residual_writes != SNAPSHOT_WORDS
                 || tally_index_reads != SNAPSHOT_WORDS || tally_residual_reads != SNAPSHOT_WORDS) begin
      report($sformatf("cycle %0d: snapshot from cycle %0d made %s, and %0d index and %0d residual reads, expected %0d of each",
                       edge_count, tally_window, counts, tally_index_reads, tally_residual_reads, SNAPSHOT_WORDS));
    end
  endfunction

  // expected enables at the current edge, from the state after the edge before
  function automatic void expect_capture();
    longint word;
    longint step;
    case (capture_state)
      CAPTURE_WINDOW: begin
        word = edge_count - window_edge - 3;
        if (word >= 0 && word < SNAPSHOT_WORDS) expect_access(INDEX_MEMORY, 1'b1, CAUSE_INDEX_WRITE);
        if (word >= delay_words && word < delay_words + SNAPSHOT_WORDS) expect_access(RESIDUAL_MEMORY, 1'b1, CAUSE_RESIDUAL_WRITE);
      end
      CAPTURE_CORRELATING: begin
        step = edge_count - correlate_edge - 1;
        if (step >= 0 && step % slices == 0 && step / slices < SNAPSHOT_WORDS) begin
          expect_access(INDEX_MEMORY, 1'b0, CAUSE_CORRELATOR_READ);
          expect_access(RESIDUAL_MEMORY, 1'b0, CAUSE_CORRELATOR_READ);
          correlator_reads++;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void expect_access_steps(bit idle, bit unmuted);
    longint offset;
    if (!access_live) return;
    offset = edge_count - access_edge;

    // the core takes the request at the third edge after the handshake, unless a reset reached it first
    if (offset == 3) begin
      access_started = access_first_hold < 0 && !hold_at[edge_count % HISTORY];
      if (access_kind == ACCESS_CONTROL) arm_pending = access_started && access_arm && idle;
      if (access_kind == ACCESS_MEMORY && access_started && !idle) access_started = 1'b0;
    end

    // read step
    if (offset == 4 && access_started) begin
      if (access_kind == ACCESS_MEMORY) begin
        expect_access(access_memory, 1'b0, CAUSE_FIRMWARE_READ);
        access_read_done = 1'b1;
        firmware_reads++;
      end else if (access_kind == ACCESS_TABLE && unmuted) begin
        access_port_lost = 1'b1;
      end else if (access_kind == ACCESS_TABLE) begin
        expect_access(access_table, 1'b0, CAUSE_TABLE_READ);
        access_read_done = 1'b1;
        table_reads++;
      end
    end

    // write step
    if (offset == 6 && access_kind == ACCESS_TABLE && access_write && access_read_done && access_first_hold < 0) begin
      if (unmuted) begin
        access_port_lost = 1'b1;
      end else begin
        expect_access(access_table, 1'b1, CAUSE_TABLE_WRITE);
        access_write_done = 1'b1;
        table_writes++;
        shadow_write(access_table, access_pair, access_data, access_strobe);
      end
    end
  endfunction

  // capture state at the current edge
  function automatic void advance_capture(bit core_reset, bit arm);
    longint word;
    bit fault;
    longint first;
    if (core_reset) begin
      if (capture_state != CAPTURE_IDLE) snapshots_reset++;
      if (tally_open && !tally_failed) tally_open = 1'b0;
      capture_state = CAPTURE_IDLE;
      return;
    end
    case (capture_state)
      CAPTURE_IDLE: begin
        if (arm) begin
          if (tally_open) tally_close("the next arm");
          if (!delay_known) fail("a capture is armed while DELAY is unknown (no control reset seen)");
          capture_state = CAPTURE_ARMED;
          armed_edge = edge_count;
          delay_words = int'(delay_register[11:3]);
          delay_lanes = int'(delay_register[2:0]);
          last_word = delay_words + 255 + (delay_lanes != 0 ? 1 : 0);
        end
      end
      CAPTURE_ARMED: begin
        first = edge_count - 2;
        if (first >= armed_edge && at(duc_valid_at, first) && !at(mute_at, first)
            && !at(core_reset_at, first) && !at(core_reset_at, first + 1)) begin
          capture_state = CAPTURE_WINDOW;
          window_edge = first;
          tally_start();
        end
      end
      CAPTURE_WINDOW: begin
        word = edge_count - window_edge - 3;
        if (word >= 0) begin
          fault = at(mute_at, window_edge + word);
          if (word < SNAPSHOT_WORDS) fault |= !at(duc_valid_at, window_edge + word);
          if (word >= delay_words && word < delay_words + SNAPSHOT_WORDS) begin
            fault |= !at(obs_valid_at, window_edge + word);
            if (delay_lanes != 0) fault |= !at(obs_valid_at, window_edge + word + 1);
          end
          if (fault) begin
            capture_state = CAPTURE_IDLE;
            snapshots_failed++;
            tally_failed = 1'b1;
            tally_error_word = int'(word);
            tally_error_edge = edge_count;
            tally_expect_index = word < SNAPSHOT_WORDS ? int'(word) + 1 : SNAPSHOT_WORDS;
            tally_expect_residual = word < delay_words ? 0
                                  : (word - delay_words < SNAPSHOT_WORDS ? int'(word) - delay_words + 1 : SNAPSHOT_WORDS);
            tally_expect_last = window_edge + 2 + tally_expect_index;
            if (tally_expect_residual > 0 && window_edge + 2 + delay_words + tally_expect_residual > tally_expect_last) begin
              tally_expect_last = window_edge + 2 + delay_words + tally_expect_residual;
            end
          end else if (word == last_word) begin
            capture_state = CAPTURE_CORRELATING;
            correlate_edge = edge_count;
          end
        end
      end
      CAPTURE_CORRELATING: begin
        if (edge_count == correlate_edge + SNAPSHOT_WORDS * slices + 6) begin
          capture_state = CAPTURE_IDLE;
          snapshots_done++;
          tally_end_edge = edge_count;
        end
      end
      default: ;
    endcase
  endfunction

  // one clk edge: the model's expectations for it, then its state after it
  function automatic void step(port_sample_t sample);
    longint n;
    int slot;
    bit core_reset;
    bit hold;
    bit unmuted;
    bit idle;
    bit arm;
    bit control_reset;

    edge_count++;
    n = edge_count;
    slot = int'(n % HISTORY);
    rst_low_at[slot] = sample.rst_low;
    aresetn_low_at[slot] = sample.aresetn_low;
    duc_valid_at[slot] = sample.duc_valid;
    mute_at[slot] = sample.mute;
    obs_valid_at[slot] = sample.obs_valid;

    // rst_n reaches the core at once and leaves it two edges after its release, aresetn arrives two edges late
    core_reset = sample.rst_low || at(rst_low_at, n - 1) || at(rst_low_at, n - 2);
    core_reset_at[slot] = core_reset;
    hold = core_reset || at(aresetn_low_at, n - 2);
    hold_at[slot] = hold;
    unmuted = !at(core_reset_at, n - 1) && !at(core_reset_at, n - 2) && !at(mute_at, n - 2);
    if (sample.rst_low && !at(rst_low_at, n - 1)) core_resets++;
    if (sample.aresetn_low && !at(aresetn_low_at, n - 1)) control_resets++;

    // the enables at the first edge of the first reset come from the start state, so compare from the next edge
    if (compare_from < 0) begin
      if (!core_reset) return;
      compare_from = n + 1;
      capture_state = CAPTURE_IDLE;
      access_live = 1'b0;
      arm_pending = 1'b0;
      transfer_open = 1'b0;
      delay_write_edge = -1;
      return;
    end

    foreach (expect_enable[sram]) begin
      expect_enable[sram] = 1'b0;
      expect_write[sram] = 1'b0;
      expect_cause[sram] = CAUSE_NONE;
    end

    // lookups
    for (int t = 0; t < TABLES; t++) begin
      if (unmuted) expect_access(t, 1'b0, CAUSE_LOOKUP);
    end
    if (unmuted) lookup_cycles++;

    // accesses and capture
    idle = capture_state == CAPTURE_IDLE;
    arm = arm_pending;
    arm_pending = 1'b0;
    expect_access_steps(idle, unmuted);
    expect_capture();
    advance_capture(core_reset, arm && idle);
    if (access_live && hold && access_first_hold < 0) access_first_hold = n;

    // slave at the aclk edge
    if (sample.aclk_edge) begin
      control_reset = sample.aresetn_low || at(aresetn_low_at, n - 2) || at(aresetn_low_at, n - 4);
      if (control_reset) begin
        delay_register = '0;
        delay_known = 1'b1;
        delay_write_edge = -1;
        if (transfer_open && access_live && access_edge == transfer_edge) access_dropped = 1'b1;
        transfer_open = 1'b0;
      end else begin
        if (delay_write_edge == n) begin
          if (delay_write_strobe[0]) delay_register[7:0] = delay_write_data[7:0];
          if (delay_write_strobe[1]) delay_register[11:8] = delay_write_data[11:8];
        end
        if (sample.write_response) close_transfer(1'b1, sample.write_resp, '0);
        if (sample.read_response) close_transfer(1'b0, sample.read_resp, sample.read_data);
        if (sample.write_taken) open_transfer(1'b1, sample.write_address, sample.write_data, sample.write_strobe);
        if (sample.read_taken) open_transfer(1'b0, sample.read_address, '0, '0);
        if (access_live && access_edge == n && hold && access_first_hold < 0) access_first_hold = n;
      end
    end
    retire_access();
  endfunction

  // every SRAM against the model at the last edge
  function automatic void compare();
    if (compare_from < 0 || edge_count < compare_from || edge_count == last_compared) return;
    last_compared = edge_count;
    compared++;
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (seen_enable[sram]) enabled_cycles[sram]++;
      if (seen_enable[sram] != expect_enable[sram] || (seen_enable[sram] && seen_write[sram] != expect_write[sram])) begin
        fail($sformatf("%s shows %s, expected %s (%s)", sram_name(sram), enable_text(seen_enable[sram], seen_write[sram]),
                       enable_text(expect_enable[sram], expect_write[sram]), cause_text(sram, expect_cause[sram])));
      end
    end

    if (tally_open) begin
      if (seen_enable[INDEX_MEMORY] && seen_write[INDEX_MEMORY]) tally_index_writes++;
      if (seen_enable[RESIDUAL_MEMORY] && seen_write[RESIDUAL_MEMORY]) tally_residual_writes++;
      if ((seen_enable[INDEX_MEMORY] && seen_write[INDEX_MEMORY]) || (seen_enable[RESIDUAL_MEMORY] && seen_write[RESIDUAL_MEMORY])) begin
        tally_last_write = edge_count;
      end
      if (!tally_failed) begin
        if (seen_enable[INDEX_MEMORY] && !seen_write[INDEX_MEMORY]) tally_index_reads++;
        if (seen_enable[RESIDUAL_MEMORY] && !seen_write[RESIDUAL_MEMORY]) tally_residual_reads++;
        if (tally_end_edge == edge_count) tally_close("DONE");
      end
    end
  endfunction

  // the last checker to finish prints the result of the run
  function automatic void finish();
    string counts;
    finished++;
    if (finished < registered) return;
    if (tally_open && tally_failed) tally_close("the end of the run");
    if (identities != '1) report($sformatf("%0d of %0d SRAMs have a checker", $countones(identities), SRAMS));
    if (compared == 0) report("no cycle was compared");
    if (access_live && access_edge + 6 < edge_count && !transfer_open) report($sformatf("the %s never left the model", access_text()));
    counts = "";
    for (int s = 0; s < SRAMS; s++) begin
      if (s > 0) counts = {counts, ", "};
      counts = {counts, $sformatf("%s %0d", sram_name(s), enabled_cycles[s])};
    end
    $display("enables: run %s at CORR_WIDTH %0d, cycles %0d to %0d compared, %0d core and %0d control resets",
             run_name, corr_width, compare_from, last_compared, core_resets, control_resets);
    $display("enables: enabled cycles of %s", counts);
    $display("enables: %0d lookup cycles, %0d table reads and %0d table writes, %0d accesses that lost the port, cut by a reset %0d (nothing %0d, read %0d, read and write %0d), %0d table words read back (%0d after a cut write)",
             lookup_cycles, table_reads, table_writes, port_lost, cut_nothing + cut_read + cut_both, cut_nothing, cut_read,
             cut_both, readbacks, cut_readbacks);
    $display("enables: %0d snapshots done, %0d ended with ERROR, %0d cut by a core reset, %0d correlator read cycles, %0d firmware reads of the capture memories and %0d refused",
             snapshots_done, snapshots_failed, snapshots_reset, correlator_reads, firmware_reads, firmware_refused);
    $display("enables: %0d of %0d SRAMs compared over %0d cycles, %0d errors", $countones(identities), SRAMS, compared, errors);
  endfunction

endpackage
