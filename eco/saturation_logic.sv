// Logic that the ECO adds to the release 1.0 netlist. Its inputs are nets of that netlist
// (register outputs, old next-state nets and terms found there), and its outputs replace the
// next state of each changed register with that of the patched RTL, in every state.
module dpd_saturation_logic (
  input  logic        access_valid_n,
  input  logic        access_write_n,
  input  logic [15:2] access_address_n,
  input  logic        access_wstrb0_n,
  input  logic [7:0]  access_wdata_n,
  input  logic        control_ok,
  input  logic        core_ready_n,
  input  logic        waiting_n,
  input  logic        request_n,
  input  logic        acknowledge_n,
  input  logic        busy_n,
  input  logic        bvalid_n,
  input  logic        write_error_n,
  input  logic        bready,
  input  logic        start,
  input  logic        request_saturation_n,
  input  logic [7:0]  saturation_n,
  input  logic [7:0]  overflow,
  input  logic [7:0]  s4_mute_n,
  input  logic [7:0]  core_ok,

  input  logic        old_request,
  input  logic        old_waiting,
  input  logic        old_busy,
  input  logic        old_bvalid,
  input  logic        old_write_error,
  input  logic [7:0]  old_rdata,
  input  logic        old_acknowledge,
  input  logic        old_response_error,

  output logic        new_request,
  output logic        new_waiting,
  output logic        new_busy,
  output logic        new_bvalid,
  output logic        new_write_error,
  output logic [7:0]  new_rdata,
  output logic        new_acknowledge,
  output logic        new_response_error,
  output logic        new_request_saturation,
  output logic [7:0]  new_saturation
);

  logic        access_valid;
  logic        access_write;
  logic [15:2] access_address;
  logic        core_ready;
  logic        waiting;
  logic        request;
  logic        acknowledge;
  logic        busy;
  logic        bvalid;
  logic        write_error;
  logic        request_saturation;
  logic [7:0]  saturation;
  logic [7:0]  clear;
  logic        is_saturation;
  logic        is_id;
  logic        saturation_write;
  logic        saturation_issue;
  logic        core_finished;
  logic        core_pending;
  logic        local_read;
  logic        saturation_start;
  logic        finish_before;

  assign access_valid = !access_valid_n;
  assign access_write = !access_write_n;
  assign access_address = ~access_address_n;
  assign core_ready = !core_ready_n;
  assign waiting = !waiting_n;
  assign request = !request_n;
  assign acknowledge = !acknowledge_n;
  assign busy = !busy_n;
  assign bvalid = !bvalid_n;
  assign write_error = !write_error_n;
  assign request_saturation = !request_saturation_n;
  assign saturation = ~saturation_n;

  // register decode
  assign is_saturation = access_address == 14'h0004;
  assign is_id = access_address == 14'h0000;
  assign saturation_write = access_valid & access_write & is_saturation;
  assign saturation_issue = saturation_write & core_ready;
  assign core_finished = waiting & core_ready & (acknowledge == request);
  assign core_pending = core_ready & !core_finished;

  // request toggle and wait
  // a SATURATION write now issues a core request, which the old logic never did
  assign new_request = old_request ^ saturation_issue;
  assign new_waiting = old_waiting | (saturation_issue & control_ok);

  // slave state
  // the old logic completed a SATURATION write at once; it now completes when the core
  // answers or is cut off
  assign new_busy = old_busy | (saturation_write & control_ok & core_pending & busy);
  assign new_bvalid = old_bvalid & !(saturation_write & core_pending & (bready | !bvalid));
  assign new_write_error = old_write_error | (saturation_write & control_ok & (!core_ready | (!core_finished & write_error)));

  // local read data
  // SATURATION reads the flags, and ID bit 4 marks release 1.1
  assign local_read = access_valid & !access_write & !waiting & control_ok;

  always_comb begin
    new_rdata = old_rdata | ({8{local_read & is_saturation}} & saturation);
    new_rdata[4] = new_rdata[4] | (local_read & is_id);
  end

  assign new_request_saturation = access_valid ? (access_write & is_saturation) : request_saturation;

  // core side
  // while the core takes a request, the old acknowledge toggles exactly when the old
  // finish term is high, so old_acknowledge ^ acknowledge recovers that term
  assign saturation_start = start & request_saturation;
  assign finish_before = old_acknowledge ^ acknowledge;
  assign new_acknowledge = saturation_start ? !acknowledge : old_acknowledge;
  assign new_response_error = old_response_error & !(saturation_start & !finish_before);

  // flags
  assign clear = {8{saturation_start & !access_wstrb0_n}} & ~access_wdata_n;
  assign new_saturation = core_ok & ((overflow & s4_mute_n) | (saturation & ~clear));

endmodule
