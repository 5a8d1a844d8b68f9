module dpd_capture #(
  parameter int CORR_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic [127:0]              obs_data,
  input  logic                      obs_valid,
  input  logic [79:0]               s2_index,
  input  logic                      s2_valid,
  input  logic                      s2_mute,
  input  logic                      arm,
  input  logic [11:0]               delay,
  output logic                      armed,
  output logic                      capturing,
  output logic                      correlating,
  output logic                      error,
  output logic                      done,
  input  logic [3:0]                pair_saturated,
  output logic                      clipped,
  input  logic                      memory_read,
  input  logic                      memory_select,
  input  logic [7:0]                memory_address,
  output logic [127:0]              memory_rdata,
  output logic [10*CORR_WIDTH-1:0]  west_index,
  output logic [8*CORR_WIDTH-1:0]   west_residual,
  output logic [1:0]                west_slice,
  output logic                      west_valid,
  output logic [10*CORR_WIDTH-1:0]  east_index,
  output logic [8*CORR_WIDTH-1:0]   east_residual,
  output logic [1:0]                east_slice,
  output logic                      east_valid
);

  localparam int SLICES = 8 / CORR_WIDTH;
  localparam logic [1:0] LAST_SLICE = 2'(SLICES - 1);
  // input, decode and increment registers of a bank
  localparam int BANK_STAGES = 3;

  // (e + 128) >>> 8 is the upper byte of e plus its bit 7, and only +128 needs saturation
  function automatic logic [7:0] rounded(input logic [8:0] upper);
    logic [8:0] shifted;
    shifted = {upper[8], upper[8:1]} + {8'd0, upper[0]};
    rounded = (shifted == 9'h080) ? 8'h7F : shifted[7:0];
  endfunction

  logic idle;
  logic arm_recent;
  logic start;
  logic fault;
  logic final_word;
  logic read_last;
  logic bank_last;
  logic [8:0] delay_words;
  logic [2:0] delay_lanes;
  logic [9:0] last_word;

  assign idle = ~armed & ~capturing & ~correlating;

  // the word in stage 2 during the first armed cycle was taken before the arm
  assign start = armed & ~arm_recent & s2_valid & ~s2_mute;

  // delay copied at arm
  always_ff @(posedge clk) begin
    if (arm && idle) begin
      delay_words <= delay[11:3];
      delay_lanes <= delay[2:0];
    end
  end

  assign last_word = {1'b0, delay_words} + 10'd255 + {9'd0, delay_lanes != 3'd0};

  // status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      correlating <= 1'b0;
      error <= 1'b0;
      done <= 1'b0;
      arm_recent <= 1'b0;
    end else begin
      arm_recent <= arm;
      if (arm && idle) begin
        armed <= 1'b1;
        error <= 1'b0;
        done <= 1'b0;
      end
      if (start) begin
        armed <= 1'b0;
        capturing <= 1'b1;
      end
      if (capturing && fault) begin
        capturing <= 1'b0;
        error <= 1'b1;
      end else if (capturing && final_word) begin
        capturing <= 1'b0;
        correlating <= 1'b1;
      end
      if (bank_last) begin
        correlating <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // window registers
  logic window_enable;
  logic window_clk;

  assign window_enable = arm | armed | capturing;

  dpd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  logic [127:0] obs_word;
  logic         obs_word_valid;
  logic [127:0] obs_previous;
  logic         obs_previous_valid;
  logic [255:0] obs_pair;
  logic [127:0] joined;
  logic         joined_valid;
  logic [127:0] residual_word;
  logic         residual_valid;
  logic [79:0]  index_word;
  logic         index_valid;
  logic         index_mute;

  // lanes r to 7 of one word and 0 to r - 1 of the next
  assign obs_pair = {obs_word, obs_previous};
  assign joined = obs_pair[16*delay_lanes +: 128];
  assign joined_valid = obs_previous_valid & (obs_word_valid | (delay_lanes == 3'd0));

  always_ff @(posedge window_clk) begin
    obs_word <= obs_data;
    obs_word_valid <= obs_valid;
    obs_previous <= obs_word;
    obs_previous_valid <= obs_word_valid;
    residual_word <= joined;
    residual_valid <= joined_valid;
    index_word <= s2_index;
    index_valid <= s2_valid;
    index_mute <= s2_mute;
  end

  // window counters, aligned with index_word and residual_word
  // they restart in every cycle before the window, so the start itself loads nothing
  logic       index_open;
  logic [7:0] index_address;
  logic       residual_open;
  logic [7:0] residual_address;
  logic [8:0] lead;
  logic [9:0] remaining;

  always_ff @(posedge window_clk) begin
    if (!capturing) begin
      index_open <= 1'b1;
      index_address <= 8'd0;
      residual_open <= delay_words == 9'd0;
      residual_address <= 8'd0;
      lead <= delay_words;
      remaining <= last_word;
      final_word <= 1'b0;
    end else begin
      index_open <= index_open & (index_address != 8'd255);
      index_address <= index_address + 8'd1;
      residual_open <= residual_open ? (residual_address != 8'd255) : (lead == 9'd1);
      residual_address <= residual_address + {7'd0, residual_open};
      lead <= lead - {8'd0, lead != 9'd0};
      remaining <= remaining - 10'd1;
      final_word <= remaining == 10'd1;
    end
  end

  assign fault = index_mute | (index_open & ~index_valid) | (residual_open & ~residual_valid);

  // correlation read-out
  logic       read_active;
  logic [7:0] read_address;
  logic [1:0] read_slice;
  logic       read_issue;

  assign read_issue = read_active & (read_slice == 2'd0);
  assign read_last = read_active & (read_address == 8'd255) & (read_slice == LAST_SLICE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
    end else if (capturing && final_word && !fault) begin
      read_active <= 1'b1;
    end else if (read_last) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_active) begin
      read_address <= 8'd0;
      read_slice <= 2'd0;
    end else begin
      read_slice <= (read_slice + 2'd1) & LAST_SLICE;
      if (read_slice == LAST_SLICE) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // memories
  logic         index_write;
  logic         residual_write;
  logic         index_ce;
  logic         residual_ce;
  logic [7:0]   index_pins_address;
  logic [7:0]   residual_pins_address;
  logic [127:0] index_wdata;
  logic [127:0] index_rdata;
  logic [127:0] residual_rdata;
  logic         memory_select_held;

  assign index_write = capturing & index_open;
  assign residual_write = capturing & residual_open;
  assign index_ce = index_write | read_issue | (idle & memory_read & ~memory_select);
  assign residual_ce = residual_write | read_issue | (idle & memory_read & memory_select);
  assign index_pins_address = capturing ? index_address : (correlating ? read_address : memory_address);
  assign residual_pins_address = capturing ? residual_address : (correlating ? read_address : memory_address);

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      index_wdata[16*l +: 16] = {6'd0, index_word[10*l +: 10]};
    end
  end

  dpd_capture_ram u_index_ram (
    .clk     (clk),
    .ce_in   (index_ce),
    .we_in   (index_write),
    .addr_in (index_pins_address),
    .wd_in   (index_wdata),
    .rd_out  (index_rdata)
  );

  dpd_capture_ram u_residual_ram (
    .clk     (clk),
    .ce_in   (residual_ce),
    .we_in   (residual_write),
    .addr_in (residual_pins_address),
    .wd_in   (residual_word),
    .rd_out  (residual_rdata)
  );

  always_ff @(posedge clk) begin
    if (memory_read) begin
      memory_select_held <= memory_select;
    end
  end

  assign memory_rdata = memory_select_held ? residual_rdata : index_rdata;

  // clipping flag
  // window_write marks an index word that is written, window_taken the same word once the
  // error flag shows that its checks passed, both aligned with pair_saturated of that word.
  // An accepted arm, the term that sets armed, clears the flag and every set in flight.
  logic accept;
  logic window_write;
  logic window_taken;

  assign accept = arm & idle;

  always_ff @(posedge clk) begin
    window_write <= index_write;
    window_taken <= window_write & ~error & ~accept;
  end

  always_ff @(posedge clk) begin
    if (core_reset || accept) begin
      clipped <= 1'b0;
    end else if (window_taken && (pair_saturated != 4'd0)) begin
      clipped <= 1'b1;
    end
  end

  // read-out pipeline flags
  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] fetch_slice;
  logic       select_valid;
  logic       select_last;
  logic [1:0] select_slice;
  logic       broadcast_last;
  logic [BANK_STAGES-1:0] bank_stage_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      broadcast_last <= 1'b0;
      bank_stage_last <= '0;
    end else begin
      fetch_valid <= read_active;
      fetch_last <= read_last;
      select_valid <= fetch_valid;
      select_last <= fetch_last;
      west_valid <= select_valid;
      east_valid <= select_valid;
      broadcast_last <= select_last;
      bank_stage_last <= {bank_stage_last[BANK_STAGES-2:0], broadcast_last};
    end
  end

  // the last increment reaches the accumulators at the edge that sets done
  assign bank_last = bank_stage_last[BANK_STAGES-1];

  always_ff @(posedge clk) begin
    fetch_slice <= read_slice;
    select_slice <= fetch_slice;
  end

  // word register, loaded once per memory read
  logic word_enable;
  logic word_clk;
  logic [79:0] word_index;
  logic [63:0] word_residual;

  assign word_enable = fetch_valid & (fetch_slice == 2'd0);

  dpd_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int l = 0; l < 8; l++) begin
      word_index[10*l +: 10] <= index_rdata[16*l +: 10];
      word_residual[8*l +: 8] <= rounded(residual_rdata[16*l+7 +: 9]);
    end
  end

  // broadcast repeaters, one set per bank
  logic broadcast_clk;

  dpd_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  logic [10*CORR_WIDTH-1:0] slice_index;
  logic [8*CORR_WIDTH-1:0]  slice_residual;

  always_comb begin
    slice_index = word_index[10*CORR_WIDTH-1:0];
    slice_residual = word_residual[8*CORR_WIDTH-1:0];
    for (int s = 1; s < SLICES; s++) begin
      if (select_slice == 2'(s)) begin
        slice_index = word_index[10*CORR_WIDTH*s +: 10*CORR_WIDTH];
        slice_residual = word_residual[8*CORR_WIDTH*s +: 8*CORR_WIDTH];
      end
    end
  end

  always_ff @(posedge broadcast_clk) begin
    west_index <= slice_index;
    west_residual <= slice_residual;
    west_slice <= select_slice;
    east_index <= slice_index;
    east_residual <= slice_residual;
    east_slice <= select_slice;
  end

endmodule
