// Precondition probes of the bench's directed cases, built only by `make -f mk/sim.mk probes`

module hessle_mre_probes
  import hessle_mre_pkg::*;
#(
  parameter int RECORD_ENTRIES = 2,
  parameter int LINK_ENTRIES = 3,
  localparam int ADDRESS_BITS = HANDLE_BITS - BANK_BITS
) (
  input logic                      clk,

  input logic                      record_valid,
  input logic                      record_ready,
  input logic [HANDLE_BITS-1:0]    record_handle,
  input logic [PTR_BITS-1:0]       record_ptr,
  input logic                      record_link,
  input logic [HANDLE_BITS-1:0]    record_tail,
  input logic                      read_valid,
  input logic [HANDLE_BITS-1:0]    read_handle,

  input logic [RECORD_ENTRIES-1:0] entry_valid_0,
  input logic [ADDRESS_BITS-1:0]   entry_address_0 [RECORD_ENTRIES],
  input logic [LINK_ENTRIES-1:0]   link_valid_0,
  input logic [ADDRESS_BITS-1:0]   link_address_0 [LINK_ENTRIES],
  input logic [RECORD_ENTRIES-1:0] entry_valid_1,
  input logic [ADDRESS_BITS-1:0]   entry_address_1 [RECORD_ENTRIES],
  input logic [LINK_ENTRIES-1:0]   link_valid_1,
  input logic [ADDRESS_BITS-1:0]   link_address_1 [LINK_ENTRIES],
  input logic [RECORD_ENTRIES-1:0] entry_valid_2,
  input logic [ADDRESS_BITS-1:0]   entry_address_2 [RECORD_ENTRIES],
  input logic [LINK_ENTRIES-1:0]   link_valid_2,
  input logic [ADDRESS_BITS-1:0]   link_address_2 [LINK_ENTRIES],
  input logic [RECORD_ENTRIES-1:0] entry_valid_3,
  input logic [ADDRESS_BITS-1:0]   entry_address_3 [RECORD_ENTRIES],
  input logic [LINK_ENTRIES-1:0]   link_valid_3,
  input logic [ADDRESS_BITS-1:0]   link_address_3 [LINK_ENTRIES],

  input logic                      copy_stage_valid,
  input logic [INTERFACE_BITS-1:0] copy_stage_interface,
  input logic                      decide_valid,
  input logic [INTERFACE_BITS-1:0] decide_interface
);

  logic [RECORD_ENTRIES-1:0] entry_valid [BANKS];
  logic [ADDRESS_BITS-1:0]   entry_address [BANKS][RECORD_ENTRIES];
  logic [LINK_ENTRIES-1:0]   link_valid [BANKS];
  logic [ADDRESS_BITS-1:0]   link_address [BANKS][LINK_ENTRIES];

  assign entry_valid = '{entry_valid_0, entry_valid_1, entry_valid_2, entry_valid_3};
  assign entry_address = '{entry_address_0, entry_address_1, entry_address_2, entry_address_3};
  assign link_valid = '{link_valid_0, link_valid_1, link_valid_2, link_valid_3};
  assign link_address = '{link_address_0, link_address_1, link_address_2, link_address_3};

  // record accepted by the record store, by packet serial
  int handle_of [int];
  bit linked_of [int];
  int tail_of [int];
  int cycle_of [int];
  bit busy_of [int];

  // open case and step
  string open_case;
  string open_step;
  int step_start;
  bit step_after_reset;
  int failures;

  // the watched bank and handle
  int watch_serial;
  int watch_bank;
  int watch_address;
  int watch_cycles;
  int busy_cycles;
  int link_wait_cycles;
  int record_wait_cycles;

  // act_order
  int decides;
  int meet;
  int order_trials [2];
  int order_meets [2];

  // link_busy_bank
  bit reuse_reached;
  int link_trials;
  int link_reached;

  // bank_hog: transmit reads of each bank over the bench's window
  int hog_bank;
  int hog_window_cycles;
  int hog_bank_reads [BANKS];

  function automatic int serial_of(logic [PTR_BITS-1:0] pointer);
    logic [PTR_BITS-1:0] offset;
    offset = pointer - hessle_mre_tb.pointer_base;
    if (int'(offset) >= hessle_mre_tb.next_serial) begin
      return -1;
    end
    return int'(offset);
  endfunction

  function automatic bit bank_read(int bank);
    return read_valid === 1'b1 && int'(read_handle[BANK_BITS-1:0]) == bank;
  endfunction

  function automatic bit link_held(int bank, int address);
    for (int e = 0; e < LINK_ENTRIES; e++) begin
      if (link_valid[bank][e] === 1'b1 && int'(link_address[bank][e]) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit entry_held(int bank, int address);
    for (int e = 0; e < RECORD_ENTRIES; e++) begin
      if (entry_valid[bank][e] === 1'b1 && int'(entry_address[bank][e]) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int handle(int serial);
    return handle_of.exists(serial) ? handle_of[serial] : -1;
  endfunction

  function automatic int linked(int serial);
    return linked_of.exists(serial) ? int'(linked_of[serial]) : -1;
  endfunction

  function automatic int tail(int serial);
    return tail_of.exists(serial) ? tail_of[serial] : -1;
  endfunction

  function automatic int busy(int serial);
    return busy_of.exists(serial) ? int'(busy_of[serial]) : -1;
  endfunction

  // the one bank that holds every listed packet, else -1
  function automatic int shared_bank(string what);
    int banks[BANKS];
    int shared;
    banks = '{default: 0};
    foreach (hessle_mre_tb.case_serials[k]) begin
      if (handle(hessle_mre_tb.case_serials[k]) >= 0) begin
        banks[handle(hessle_mre_tb.case_serials[k]) % BANKS]++;
      end
    end
    shared = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b] == hessle_mre_tb.case_serials.size()) begin
        shared = b;
      end
    end
    $display("PROBE %s: %0d packets, %0d, %0d, %0d, %0d in record banks 0 to 3", what,
             hessle_mre_tb.case_serials.size(), banks[0], banks[1], banks[2], banks[3]);
    return shared;
  endfunction

  // the one bank that holds every listed packet whose record was taken, else -1
  function automatic int accepted_bank(string what);
    int banks[BANKS];
    int known;
    int shared;
    banks = '{default: 0};
    known = 0;
    foreach (hessle_mre_tb.case_serials[k]) begin
      if (handle(hessle_mre_tb.case_serials[k]) >= 0) begin
        banks[handle(hessle_mre_tb.case_serials[k]) % BANKS]++;
        known++;
      end
    end
    shared = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (known > 0 && banks[b] == known) begin
        shared = b;
      end
    end
    $display("PROBE %s: %0d packets with records, %0d, %0d, %0d, %0d in record banks 0 to 3", what, known, banks[0],
             banks[1], banks[2], banks[3]);
    return shared;
  endfunction

  function automatic void watch(int serial, int bank, int address);
    watch_serial = serial;
    watch_bank = bank;
    watch_address = address;
    watch_cycles = 0;
    busy_cycles = 0;
    link_wait_cycles = 0;
    record_wait_cycles = 0;
  endfunction

  function automatic void open_step_state(string step);
    step_start = hessle_mre_tb.cycle;
    step_after_reset = hessle_mre_tb.legacy_view;
    decides = 0;
    meet = 0;
    watch(-1, -1, -1);
    if (open_case == "bank_hog" && step == "window") begin
      hog_window_cycles = 0;
      hog_bank_reads = '{default: 0};
    end
  endfunction

  function automatic void close_step(string step);
    int first;
    int second;
    int stream_bank;
    bit reached;
    first = hessle_mre_tb.case_first;
    second = hessle_mre_tb.case_second;
    case (open_case)
      "act_order": begin
        reached = step_after_reset ? meet != 0 : meet[1];
        order_trials[step_after_reset]++;
        order_meets[step_after_reset] += int'(reached);
        $display("PROBE act_order %s: interface stage shared with the copy by request(s) %b", step, meet[1:0]);
      end
      "link_busy_bank": begin
        stream_bank = shared_bank($sformatf("link_busy_bank %s, stream", step));
        if (step == "reuse trial") begin
          reuse_reached = stream_bank >= 0 && handle(first) >= 0 && handle(first) % BANKS == stream_bank &&
                          handle(second) == handle(first) && busy(first) == 1 && busy(second) == 1;
          $display("PROBE link_busy_bank reuse trial: stream bank %0d, P handle %0d, R handle %0d; bank read by the transmit when the records of P and R were taken: %0d, %0d; in %0d of %0d cycles from P to R",
                   stream_bank, handle(first), handle(second), busy(first), busy(second), busy_cycles, watch_cycles);
        end else begin
          reached = stream_bank >= 0 && handle(first) >= 0 && handle(first) % BANKS == stream_bank &&
                    linked(second) == 1 && tail(second) == handle(first) && link_wait_cycles > 0;
          link_trials++;
          link_reached += int'(reached);
          $display("PROBE link_busy_bank %s: stream bank %0d, P handle %0d, Q handle %0d linked %0d behind %0d; bank read by the transmit in %0d of %0d cycles, link entry of P waiting in %0d of them, P's record entry in %0d",
                   step, stream_bank, handle(first), handle(second), linked(second), tail(second), busy_cycles,
                   watch_cycles, link_wait_cycles, record_wait_cycles);
        end
      end
      "bank_hog": begin
        hog_bank = accepted_bank("bank_hog window");
        $display("PROBE bank_hog window: transmit reads of record banks 0 to 3 in %0d, %0d, %0d, %0d of %0d cycles",
                 hog_bank_reads[0], hog_bank_reads[1], hog_bank_reads[2], hog_bank_reads[3], hog_window_cycles);
      end
      default: begin
      end
    endcase
    watch(-1, -1, -1);
  endfunction

  function automatic void report(string name, bit reached, string facts);
    if (reached) begin
      $display("PRECONDITION %s: confirmed, %s", name, facts);
    end else begin
      $display("PRECONDITION %s: not reached, %s", name, facts);
      failures++;
      $error("precondition of %s not reached", name);
    end
  endfunction

  function automatic void close_case(string name);
    case (name)
      "act_order": begin
        report(name, order_meets[0] > 0 && order_meets[1] > 0,
               $sformatf("%0d of %0d trials had the second request in the copy's interface stage; after a core reset %0d of %0d trials had a request there",
                         order_meets[0], order_trials[0], order_meets[1], order_trials[1]));
      end
      "link_busy_bank": begin
        report(name, reuse_reached && link_reached > 0,
               $sformatf("P's handle reused in its busy bank: %0d; %0d of %0d trials linked Q behind P in the stream's bank while the link waited on a transmit read",
                         reuse_reached, link_reached, link_trials));
      end
      "bank_hog": begin
        report(name, hog_bank >= 0 && 2 * hog_bank_reads[hog_bank] > hog_window_cycles,
               $sformatf("the hog packets share record bank %0d, read by the transmit in %0d of the %0d cycles of the window",
                         hog_bank, hog_bank >= 0 ? hog_bank_reads[hog_bank] : 0, hog_window_cycles));
      end
      default: begin
      end
    endcase
  endfunction

  // The bench names its case, step and packets in case_name, case_step,
  // case_first, case_second and case_serials, which we read from its top.
  always @(posedge clk) begin : sample
    string name;
    string step;
    int serial;
    int bank;
    name = hessle_mre_tb.case_name;
    step = hessle_mre_tb.case_step;

    // step and case boundaries
    if (step != open_step) begin
      if (open_step != "") begin
        close_step(open_step);
      end
      open_step = step;
      if (step != "") begin
        open_step_state(step);
      end
    end
    if (name != open_case) begin
      if (open_case != "") begin
        close_case(open_case);
      end
      open_case = name;
    end

    // records taken by the store
    if (record_valid === 1'b1 && record_ready === 1'b1) begin
      serial = serial_of(record_ptr);
      if (serial >= 0) begin
        bank = int'(record_handle[BANK_BITS-1:0]);
        handle_of[serial] = int'(record_handle);
        linked_of[serial] = record_link;
        tail_of[serial] = int'(record_tail);
        cycle_of[serial] = hessle_mre_tb.cycle;
        busy_of[serial] = bank_read(bank);
      end
    end

    // requests for the ordering interface, and the copy's interface stage
    if (open_step != "" && hessle_mre_tb.order_recording && decide_valid === 1'b1 &&
        int'(decide_interface) == hessle_mre_tb.order_interface) begin
      decides++;
      if (copy_stage_valid === 1'b1 && int'(copy_stage_interface) == hessle_mre_tb.order_interface) begin
        meet |= 1 << (decides - 1);
      end
    end

    // P's bank, from its record onwards
    serial = hessle_mre_tb.case_first;
    if (open_case == "link_busy_bank" && open_step != "" && serial != watch_serial && handle(serial) >= 0 &&
        cycle_of[serial] >= step_start) begin
      watch(serial, handle(serial) % BANKS, handle(serial) / BANKS);
    end
    if (open_case == "bank_hog" && open_step == "window") begin
      hog_window_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        hog_bank_reads[b] += int'(bank_read(b));
      end
    end
    if (open_step != "" && watch_bank >= 0) begin
      watch_cycles++;
      if (bank_read(watch_bank)) begin
        busy_cycles++;
        link_wait_cycles += int'(link_held(watch_bank, watch_address));
        record_wait_cycles += int'(entry_held(watch_bank, watch_address));
      end
    end
  end

  initial begin
    open_case = "";
    open_step = "";
    failures = 0;
    order_trials = '{0, 0};
    order_meets = '{0, 0};
    reuse_reached = 1'b0;
    link_trials = 0;
    link_reached = 0;
    hog_bank = -1;
    hog_window_cycles = 0;
    hog_bank_reads = '{default: 0};
    watch(-1, -1, -1);
  end

  final begin
    if (open_case != "") begin
      $display("PRECONDITION %s: not reached, the run ended inside the case", open_case);
      $error("run ended inside case %s", open_case);
    end
  end

endmodule

bind mre_queues hessle_mre_probes u_probes (
  .clk                  (clk),
  .record_valid         (u_record_store.record_valid),
  .record_ready         (u_record_store.record_ready),
  .record_handle        (u_record_store.record_handle),
  .record_ptr           (u_record_store.record_ptr),
  .record_link          (u_record_store.record_link),
  .record_tail          (u_record_store.record_tail),
  .read_valid           (u_record_store.read_valid),
  .read_handle          (u_record_store.read_handle),
  .entry_valid_0        (u_record_store.g_bank[0].u_record_buffer.record_valid),
  .entry_address_0      (u_record_store.g_bank[0].u_record_buffer.record_address),
  .link_valid_0         (u_record_store.g_bank[0].u_record_buffer.link_entry_valid),
  .link_address_0       (u_record_store.g_bank[0].u_record_buffer.link_entry_address),
  .entry_valid_1        (u_record_store.g_bank[1].u_record_buffer.record_valid),
  .entry_address_1      (u_record_store.g_bank[1].u_record_buffer.record_address),
  .link_valid_1         (u_record_store.g_bank[1].u_record_buffer.link_entry_valid),
  .link_address_1       (u_record_store.g_bank[1].u_record_buffer.link_entry_address),
  .entry_valid_2        (u_record_store.g_bank[2].u_record_buffer.record_valid),
  .entry_address_2      (u_record_store.g_bank[2].u_record_buffer.record_address),
  .link_valid_2         (u_record_store.g_bank[2].u_record_buffer.link_entry_valid),
  .link_address_2       (u_record_store.g_bank[2].u_record_buffer.link_entry_address),
  .entry_valid_3        (u_record_store.g_bank[3].u_record_buffer.record_valid),
  .entry_address_3      (u_record_store.g_bank[3].u_record_buffer.record_address),
  .link_valid_3         (u_record_store.g_bank[3].u_record_buffer.link_entry_valid),
  .link_address_3       (u_record_store.g_bank[3].u_record_buffer.link_entry_address),
  .copy_stage_valid     (u_copy.link_stage_valid),
  .copy_stage_interface (u_copy.link_stage_interface),
  .decide_valid         (u_transmit.decide_valid),
  .decide_interface     (u_transmit.decide_interface)
);
