// Precondition probes of the bench's directed cases, built only by `make -f mk/sim.mk probes`

module hessle_mre_probes
  import hessle_mre_pkg::*;
#(
  parameter int RECORD_ENTRIES = 2,
  parameter int LINK_ENTRIES = 3,
  localparam int ADDRESS_BITS = HANDLE_BITS - BANK_BITS,
  localparam int DESCRIPTOR_LINK_DEPTH = 10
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
  bit reuse_freed;
  int reuse_link_dropped;
  int reuse_record_dropped;
  int link_trials;
  int link_reached;

  // bank_hog: transmit reads of each bank over the bench's window
  int hog_bank;
  int hog_window_cycles;
  int hog_bank_reads [BANKS];
  int hog_busy_cycles [BANKS];
  int hog_bank_records [BANKS];
  int hog_bank_links [BANKS];
  int hog_busy_takes;
  int hog_busy_alone;

  // arrival_tails: links into the hog bank over the bench's window
  int tails_bank;
  int tails_hog_bank;
  int tails_window_cycles;
  int tails_reads;
  int tails_busy;
  int tails_links;
  int tails_run;
  int tails_run_peak;
  int tails_runs_over_three;
  int tails_link_full;

  // old_heads and empty_polls: descriptor bank 0 over the bench's window
  int heads_window_cycles;
  int heads_fill_peak;
  int heads_full_cycles;
  int heads_limit_cycles;
  int heads_empty_reads;
  int heads_linked_reads;
  bit heads_read_q;
  int heads_empty_asks;
  int heads_empty_asks_read;
  bit heads_ask_q;
  bit heads_ask_read_q;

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

  // listed packets whose records were taken, by bank
  int case_banks [BANKS];

  function automatic int count_case_banks();
    int known;
    case_banks = '{default: 0};
    known = 0;
    foreach (hessle_mre_tb.case_serials[k]) begin
      if (handle(hessle_mre_tb.case_serials[k]) >= 0) begin
        case_banks[handle(hessle_mre_tb.case_serials[k]) % BANKS]++;
        known++;
      end
    end
    return known;
  endfunction

  // the one bank that holds every listed packet, else -1
  function automatic int shared_bank(string what);
    int shared;
    void'(count_case_banks());
    shared = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (case_banks[b] == hessle_mre_tb.case_serials.size()) begin
        shared = b;
      end
    end
    $display("PROBE %s: %0d packets, %0d, %0d, %0d, %0d in record banks 0 to 3", what,
             hessle_mre_tb.case_serials.size(), case_banks[0], case_banks[1], case_banks[2], case_banks[3]);
    return shared;
  endfunction

  // the one bank that holds every listed packet whose record was taken, else -1
  function automatic int accepted_bank(string what);
    int known;
    int shared;
    known = count_case_banks();
    shared = -1;
    for (int b = 0; b < BANKS; b++) begin
      if (known > 0 && case_banks[b] == known) begin
        shared = b;
      end
    end
    $display("PROBE %s: %0d packets with records, %0d, %0d, %0d, %0d in record banks 0 to 3", what, known,
             case_banks[0], case_banks[1], case_banks[2], case_banks[3]);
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

  function automatic string heads_facts();
    return $sformatf("descriptor bank 0's link queue full in %0d cycles of the window; while it held the copy, the bank was read for %0d empty interfaces and %0d linked words",
                     heads_full_cycles, heads_empty_reads, heads_linked_reads);
  endfunction

  function automatic string polls_facts();
    return $sformatf("requests for empty interfaces asked descriptor bank 0 for a word %0d times while links to the bank were queued, and the bank was read for %0d of them; its link queue at most %0d of %0d",
                     heads_empty_asks, heads_empty_asks_read, heads_fill_peak, DESCRIPTOR_LINK_DEPTH);
  endfunction

  function automatic bit is_heads(string name);
    return name == "old_heads" || name == "empty_polls";
  endfunction

  function automatic bit is_reuse(string step);
    return step.len() > 11 && step.substr(0, 10) == "reuse trial";
  endfunction

  function automatic void open_step_state(string step);
    reuse_freed = 1'b0;
    step_start = hessle_mre_tb.cycle;
    step_after_reset = hessle_mre_tb.legacy_view;
    decides = 0;
    meet = 0;
    watch(-1, -1, -1);
    if ((open_case == "bank_hog" || open_case == "two_bank") && step == "window") begin
      hog_window_cycles = 0;
      hog_bank_reads = '{default: 0};
      hog_busy_cycles = '{default: 0};
      hog_bank_records = '{default: 0};
      hog_bank_links = '{default: 0};
      hog_busy_takes = 0;
      hog_busy_alone = 0;
    end
    if (open_case == "arrival_tails" && step == "window") begin
      tails_window_cycles = 0;
      tails_reads = 0;
      tails_busy = 0;
      tails_links = 0;
      tails_run = 0;
      tails_run_peak = 0;
      tails_runs_over_three = 0;
      tails_link_full = 0;
    end
    if (is_heads(open_case) && step == "window") begin
      heads_window_cycles = 0;
      heads_fill_peak = 0;
      heads_full_cycles = 0;
      heads_limit_cycles = 0;
      heads_empty_reads = 0;
      heads_linked_reads = 0;
      heads_read_q = 1'b0;
      heads_empty_asks = 0;
      heads_empty_asks_read = 0;
      heads_ask_q = 1'b0;
      heads_ask_read_q = 1'b0;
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
        if (is_reuse(step)) begin
          reuse_reached |= stream_bank >= 0 && handle(first) >= 0 && handle(first) % BANKS == stream_bank &&
                          handle(second) == handle(first) && busy(first) == 1 && busy(second) == 1;
          $display("PROBE link_busy_bank %s: Q handle %0d linked %0d behind %0d, records of P and Q taken at cycles %0d and %0d",
                   step, handle(first + 1), linked(first + 1), tail(first + 1), cycle_of.exists(first) ? cycle_of[first] : -1,
                   cycle_of.exists(first + 1) ? cycle_of[first + 1] : -1);
          $display("PROBE link_busy_bank %s: stream bank %0d, P handle %0d, R handle %0d; bank read by the transmit when the records of P and R were taken: %0d, %0d; in %0d of %0d cycles from P to R",
                   step, stream_bank, handle(first), handle(second), busy(first), busy(second), busy_cycles, watch_cycles);
        end else begin
          reached = stream_bank >= 0 && handle(first) >= 0 && handle(first) % BANKS == stream_bank &&
                    linked(second) == 1 && tail(second) == handle(first) && link_wait_cycles > 0;
          link_trials++;
          link_reached += int'(reached);
          $display("PROBE link_busy_bank %s: Q handle %0d linked %0d behind %0d, records of P and Q taken at cycles %0d and %0d",
                   step, handle(first + 1), linked(first + 1), tail(first + 1), cycle_of.exists(first) ? cycle_of[first] : -1,
                   cycle_of.exists(first + 1) ? cycle_of[first + 1] : -1);
          $display("PROBE link_busy_bank %s: stream bank %0d, P handle %0d, Q handle %0d linked %0d behind %0d; bank read by the transmit in %0d of %0d cycles, link entry of P waiting in %0d of them, P's record entry in %0d",
                   step, stream_bank, handle(first), handle(second), linked(second), tail(second), busy_cycles,
                   watch_cycles, link_wait_cycles, record_wait_cycles);
        end
      end
      "bank_hog", "two_bank": begin
        hog_bank = open_case == "bank_hog" ? shared_bank("bank_hog window") : accepted_bank("two_bank window");
        $display("PROBE %s window: transmit reads of record banks 0 to 3 in %0d, %0d, %0d, %0d of %0d cycles, busy in %0d, %0d, %0d, %0d",
                 open_case, hog_bank_reads[0], hog_bank_reads[1], hog_bank_reads[2], hog_bank_reads[3], hog_window_cycles,
                 hog_busy_cycles[0], hog_busy_cycles[1], hog_busy_cycles[2], hog_busy_cycles[3]);
        $display("PROBE %s window: new records in record banks 0 to 3 %0d, %0d, %0d, %0d, links behind a tail there %0d, %0d, %0d, %0d",
                 open_case, hog_bank_records[0], hog_bank_records[1], hog_bank_records[2], hog_bank_records[3],
                 hog_bank_links[0], hog_bank_links[1], hog_bank_links[2], hog_bank_links[3]);
        $display("PROBE %s window: %0d handles taken in a busy bank, %0d of them while no bank that was not busy had a handle ready",
                 open_case, hog_busy_takes, hog_busy_alone);
      end
      "arrival_tails": begin
        if (step == "placement") begin
          tails_bank = shared_bank("arrival_tails tails");
          tails_hog_bank = handle(first) >= 0 ? handle(first) % BANKS : -1;
          $display("PROBE arrival_tails: hog packets in record bank %0d", tails_hog_bank);
        end else begin
          $display("PROBE arrival_tails window: %0d links behind a tail in record bank %0d, longest run %0d, %0d runs of more than three; the bank read by the transmit in %0d and busy in %0d of %0d cycles, its link entries all held in %0d",
                   tails_links, tails_hog_bank, tails_run_peak, tails_runs_over_three, tails_reads, tails_busy,
                   tails_window_cycles, tails_link_full);
        end
      end
      "old_heads", "empty_polls": begin
        $display("PROBE %s window: descriptor bank 0's link queue at most %0d of %0d, full in %0d and at the copy's room limit in %0d of %0d cycles; the transmit read the bank in those for an empty interface %0d times, for a linked word %0d times",
                 open_case, heads_fill_peak, DESCRIPTOR_LINK_DEPTH, heads_full_cycles, heads_limit_cycles,
                 heads_window_cycles, heads_empty_reads, heads_linked_reads);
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
        report("spill_dropped_link", record_drop_spills > 0 && record_drop_reuses > 0,
               $sformatf("%0d handles freed into the overflow queue with their link entry dropped, %0d freed handles taken again after their link entry was dropped",
                         record_drop_spills, record_drop_reuses));
        report("reuse_dropped_link", reuse_reached && reuse_link_dropped > 0,
               $sformatf("P freed with its link to Q waiting in a link entry of the busy bank in %0d trials and in its queued record write in %0d, P's handle taken again there for R: %0d; live handles after the drain: %0d",
                         reuse_link_dropped, reuse_record_dropped, reuse_reached, live_handles()));
      end
      "bank_hog": begin
        report(name, hog_bank >= 0 && hessle_mre_tb.case_serials.size() > 0 && hog_window_cycles > 0 &&
                     4 * hog_bank_reads[hog_bank] >= 3 * hog_window_cycles,
               $sformatf("the %0d hog packets share record bank %0d, read by the transmit in %0d of the %0d cycles of the window (at least three in four needed)",
                         hessle_mre_tb.case_serials.size(), hog_bank, hog_bank >= 0 ? hog_bank_reads[hog_bank] : 0,
                         hog_window_cycles));
      end
      "arrival_tails": begin
        report(name, tails_bank >= 0 && tails_bank == tails_hog_bank && tails_window_cycles > 0 &&
                     tails_run_peak > 3 && 4 * tails_reads >= 3 * tails_window_cycles &&
                     4 * tails_busy >= 3 * tails_window_cycles,
               $sformatf("the %0d tails share record bank %0d and the hog packets bank %0d; in the window %0d arrivals linked behind a tail in the hog bank, in runs of up to %0d with %0d runs of more than three, while the transmit read that bank in %0d and it was busy in %0d of %0d cycles",
                         hessle_mre_tb.case_serials.size(), tails_bank, tails_hog_bank, tails_links, tails_run_peak,
                         tails_runs_over_three, tails_reads, tails_busy, tails_window_cycles));
      end
      "old_heads": begin
        report(name, heads_fill_peak == DESCRIPTOR_LINK_DEPTH && heads_linked_reads > heads_empty_reads, heads_facts());
      end
      "empty_polls": begin
        // at least half of the window's 96 requests for empty interfaces
        report(name, heads_empty_asks >= 48, polls_facts());
      end
      "dead_links": begin
        report(name, descriptor_dead_relinked > 0,
               $sformatf("%0d descriptors allocated again and %0d linked again while their dropped link was still queued",
                         descriptor_dead_reallocated, descriptor_dead_relinked));
      end
      "two_bank": begin
        report(name, 10 * (hog_bank_reads[0] + hog_bank_reads[1] + hog_bank_reads[2] + hog_bank_reads[3]) > 6 * hog_window_cycles
                     && two_bank_split(),
               $sformatf("the stream lies in two banks two apart, transmit reads of banks 0 to 3 in %0d, %0d, %0d, %0d of the %0d cycles of the window, busy in %0d, %0d, %0d, %0d",
                         hog_bank_reads[0], hog_bank_reads[1], hog_bank_reads[2], hog_bank_reads[3], hog_window_cycles,
                         hog_busy_cycles[0], hog_busy_cycles[1], hog_busy_cycles[2], hog_busy_cycles[3]));
      end
      default: begin
      end
    endcase
  endfunction

  // the stream's packets in two banks two apart, half in each
  function automatic bit two_bank_split();
    void'(count_case_banks());
    return (case_banks[0] == 32 && case_banks[2] == 32) || (case_banks[1] == 32 && case_banks[3] == 32);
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
      if ((open_case == "bank_hog" || open_case == "two_bank") && open_step == "window") begin
        hog_bank_records[record_handle[BANK_BITS-1:0]]++;
        if (record_link === 1'b1) begin
          hog_bank_links[record_tail[BANK_BITS-1:0]]++;
        end
      end
    end

    // A run is broken by a record that links elsewhere or not at all.
    if (open_case == "arrival_tails" && open_step == "window" && record_valid === 1'b1 && record_ready === 1'b1) begin
      if (record_link === 1'b1 && int'(record_tail[BANK_BITS-1:0]) == tails_hog_bank) begin
        tails_links++;
        tails_run++;
        tails_run_peak = tails_run > tails_run_peak ? tails_run : tails_run_peak;
        tails_runs_over_three += int'(tails_run == 4);
      end else begin
        tails_run = 0;
      end
    end
    if (open_case == "arrival_tails" && open_step == "window" && tails_hog_bank >= 0) begin
      tails_window_cycles++;
      tails_reads += int'(bank_read(tails_hog_bank));
      tails_busy += int'(load_count[tails_hog_bank] >= 2);
      tails_link_full += int'($countones(link_valid[tails_hog_bank]) == LINK_ENTRIES);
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
    if ((open_case == "bank_hog" || open_case == "two_bank") && open_step == "window") begin
      hog_window_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        hog_bank_reads[b] += int'(bank_read(b));
        hog_busy_cycles[b] += int'(load_count[b] >= 2);
      end
      if (handle_take === 1'b1 && take_busy[take_bank] === 1'b1) begin
        hog_busy_takes++;
        hog_busy_alone += int'((take_available & ~take_busy) == '0);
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

  // ------------------------------------------------------------------
  // Shadow of the handles and descriptors, from the store ports, against every
  // macro write, queue drop and transmit read of the banks.

`define MRE_QUEUES hessle_mre_tb.dut.u_queues
`define MRE_RECORDS hessle_mre_tb.dut.u_queues.u_record_store
`define MRE_DESCRIPTORS hessle_mre_tb.dut.u_queues.u_descriptor_store

  localparam int BODY_BITS = PTR_BITS + LEN_BITS + FANOUT_BITS;
  localparam int WORD_BITS = DESC_BITS + 2 * HANDLE_BITS + 1;
  localparam int QUEUE_LIMIT = 16;

  logic [BANKS-1:0]        record_write;
  logic [BANKS-1:0]        record_spill;
  logic [ADDRESS_BITS-1:0] record_write_address [BANKS];
  logic [63:0]             record_write_data [BANKS];
  logic [BANKS-1:0]        record_overflow;
  logic [BANKS-1:0]        descriptor_issue;
  logic [BANKS-1:0]        descriptor_discard;
  logic [BANKS-1:0]        descriptor_spill;
  logic [ADDRESS_BITS-1:0] descriptor_head_address [BANKS];
  logic [ADDRESS_BITS-1:0] descriptor_spill_address [BANKS];
  logic [31:0]             descriptor_write_data [BANKS];
  int                      descriptor_fill [BANKS];
  int                      load_count [BANKS];
  int                      link_read_done [BANKS];
  logic [LINK_ENTRIES-1:0] link_done [BANKS];

`define MRE_BANK_SIGNALS(b) \
  assign record_write[b] = `MRE_RECORDS.g_bank[b].memory_enable && `MRE_RECORDS.g_bank[b].memory_write; \
  assign record_spill[b] = `MRE_RECORDS.g_bank[b].spill_request; \
  assign record_write_address[b] = `MRE_RECORDS.g_bank[b].memory_address; \
  assign record_write_data[b] = `MRE_RECORDS.g_bank[b].memory_write_data; \
  assign record_overflow[b] = `MRE_RECORDS.g_bank[b].u_handle_pool.release_to_overflow; \
  assign descriptor_issue[b] = `MRE_DESCRIPTORS.g_bank[b].queue_issue; \
  assign descriptor_discard[b] = `MRE_DESCRIPTORS.g_bank[b].queue_discard; \
  assign descriptor_spill[b] = `MRE_DESCRIPTORS.g_bank[b].memory_write && !`MRE_DESCRIPTORS.g_bank[b].queue_request; \
  assign descriptor_head_address[b] = `MRE_DESCRIPTORS.g_bank[b].queue_head_address; \
  assign descriptor_spill_address[b] = `MRE_DESCRIPTORS.g_bank[b].spill_address; \
  assign descriptor_write_data[b] = `MRE_DESCRIPTORS.g_bank[b].memory_write_data; \
  assign descriptor_fill[b] = int'(`MRE_DESCRIPTORS.g_bank[b].queue_count); \
  assign load_count[b] = int'(`MRE_RECORDS.g_load[b].load_count); \
  assign link_done[b] = `MRE_RECORDS.g_bank[b].u_record_buffer.link_pending | \
                        `MRE_RECORDS.g_bank[b].u_record_buffer.link_captured; \
  assign link_read_done[b] = $countones(link_done[b]);

  `MRE_BANK_SIGNALS(0)
  `MRE_BANK_SIGNALS(1)
  `MRE_BANK_SIGNALS(2)
  `MRE_BANK_SIGNALS(3)

  // the arrival's bank choice
  logic                    handle_take;
  logic [BANK_BITS-1:0]    take_bank;
  logic [BANKS-1:0]        take_available;
  logic [BANKS-1:0]        take_busy;

  assign handle_take = hessle_mre_tb.dut.u_sessions.u_arrival.take_now;
  assign take_bank = hessle_mre_tb.dut.u_sessions.u_arrival.chosen_bank;
  assign take_available = hessle_mre_tb.dut.u_sessions.u_arrival.handle_available;
  assign take_busy = hessle_mre_tb.dut.u_sessions.u_arrival.record_busy;

  // descriptor bank 0 in the old_heads and empty_polls windows
  // A bank read, or a request for a word of the bank that leaves the macro
  // alone, is sorted one cycle later, when the interface stage finds a
  // successor for the descriptor or finds the interface empty.
  logic heads_read;
  logic heads_ask;
  logic heads_empty;

  assign heads_read = `MRE_DESCRIPTORS.g_bank[0].transmit_here;
  assign heads_ask = `MRE_DESCRIPTORS.g_bank[0].read_here;
  assign heads_empty = `MRE_QUEUES.u_transmit.decide_valid && `MRE_QUEUES.u_transmit.empty;

  always @(posedge clk) begin : heads_window
    if (is_heads(open_case) && open_step == "window") begin
      heads_window_cycles++;
      if (heads_read_q) begin
        heads_empty_reads += int'(heads_empty === 1'b1);
        heads_linked_reads += int'(heads_empty !== 1'b1);
      end
      if (descriptor_fill[0] > heads_fill_peak) begin
        heads_fill_peak = descriptor_fill[0];
      end
      heads_full_cycles += int'(descriptor_fill[0] == DESCRIPTOR_LINK_DEPTH);
      heads_limit_cycles += int'(descriptor_fill[0] >= DESCRIPTOR_LINK_DEPTH - 1);
      heads_read_q = descriptor_fill[0] >= DESCRIPTOR_LINK_DEPTH - 1 && heads_read === 1'b1;
      if (heads_ask_q && heads_empty === 1'b1) begin
        heads_empty_asks++;
        heads_empty_asks_read += int'(heads_ask_read_q);
      end
      heads_ask_q = descriptor_fill[0] > 0 && heads_ask === 1'b1;
      heads_ask_read_q = heads_read === 1'b1;
    end else begin
      heads_read_q = 1'b0;
      heads_ask_q = 1'b0;
    end
  end

  // reads that leave the bank to its queue
  // A read without the macro whose interface stage finds a successor was linked
  // in the read's own cycle, so its word must come from a queued link.
  bit skip_q;
  int skip_reads;
  int skip_forwards;

  always @(posedge clk) begin : skipped_reads
    if (`MRE_QUEUES.reset_n === 1'b1) begin
      if (skip_q && `MRE_QUEUES.u_transmit.decide_valid === 1'b1 && `MRE_QUEUES.u_transmit.advance === 1'b1) begin
        skip_forwards++;
        if (`MRE_DESCRIPTORS.forward_hit[`MRE_DESCRIPTORS.read_bank_q] !== 1'b1) begin
          shadow_error($sformatf("descriptor %0d followed without a read of its bank or a queued link",
                                 `MRE_QUEUES.u_transmit.decide_descriptor));
        end
      end
      skip_q = `MRE_DESCRIPTORS.read_valid === 1'b1 && `MRE_DESCRIPTORS.read_memory !== 1'b1;
      skip_reads += int'(skip_q);
    end else begin
      skip_q = 1'b0;
    end
  end

  // records
  bit                      record_live [HANDLES];
  logic [BODY_BITS-1:0]    record_body [HANDLES];
  bit                      record_linked [HANDLES];
  int                      record_next [HANDLES];
  bit                      read_expected;
  int                      read_expected_handle;
  logic [BODY_BITS-1:0]    read_expected_body;
  bit                      read_expected_linked;
  int                      read_expected_next;

  // descriptors, with a copy of each bank's link queue
  bit                      descriptor_live [DESCRIPTORS];
  int                      queue_address [BANKS][QUEUE_LIMIT];
  bit                      queue_alive [BANKS][QUEUE_LIMIT];
  logic [WORD_BITS-1:0]    queue_word [BANKS][QUEUE_LIMIT];
  int                      queue_size [BANKS];

  // how often the hazards of the bank queues were met
  int shadow_errors;
  int record_link_drops;
  int record_drops_read_done;
  int record_drop_spills;
  int record_drop_reuses;
  bit record_dropped [HANDLES];
  int descriptor_drops;
  int descriptor_dead_reallocated;
  int descriptor_dead_relinked;
  int descriptor_dead_spilled;
  int reset_count;
  int record_full_cycles;
  int link_full_cycles;
  int descriptor_fill_peak;
  int reset_record_entries;
  int reset_link_entries;
  int reset_link_reads;
  int reset_descriptor_links;
  int reset_loaded_banks;
  bit core_reset_q;

  function automatic void shadow_error(string message);
    shadow_errors++;
    $error("%s", message);
  endfunction

  function automatic void clear_shadow();
    for (int h = 0; h < HANDLES; h++) begin
      record_live[h] = 1'b0;
      record_linked[h] = 1'b0;
      record_dropped[h] = 1'b0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      descriptor_live[d] = d < INTERFACES;
    end
    for (int b = 0; b < BANKS; b++) begin
      queue_size[b] = 0;
    end
    read_expected = 1'b0;
  endfunction

  function automatic int live_handles();
    int count;
    count = 0;
    for (int h = 0; h < HANDLES; h++) begin
      count += int'(record_live[h]);
    end
    return count;
  endfunction

  function automatic bit dead_link_queued(int descriptor);
    int b;
    b = descriptor % BANKS;
    for (int e = 0; e < queue_size[b]; e++) begin
      if (queue_address[b][e] == descriptor / BANKS && !queue_alive[b][e]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void queue_pop(int b);
    for (int e = 0; e + 1 < queue_size[b]; e++) begin
      queue_address[b][e] = queue_address[b][e + 1];
      queue_alive[b][e] = queue_alive[b][e + 1];
      queue_word[b][e] = queue_word[b][e + 1];
    end
    queue_size[b]--;
  endfunction

  // occupancy of the queues when a core reset acts
  function automatic void note_core_reset();
    int records;
    int links;
    int reads;
    int descriptor_links;
    int loaded;
    records = 0;
    links = 0;
    reads = 0;
    descriptor_links = 0;
    loaded = 0;
    for (int b = 0; b < BANKS; b++) begin
      records += $countones(entry_valid[b]);
      links += $countones(link_valid[b]);
      reads += link_read_done[b];
      descriptor_links += descriptor_fill[b];
      loaded += int'(load_count[b] >= 2);
    end
    reset_count++;
    reset_record_entries += records;
    reset_link_entries += links;
    reset_link_reads += reads;
    reset_descriptor_links += descriptor_links;
    reset_loaded_banks += loaded;
    $display("PROBE core reset at cycle %0d: %0d record entries, %0d link entries (%0d read), %0d descriptor links queued, %0d busy record banks",
             hessle_mre_tb.cycle, records, links, reads, descriptor_links, loaded);
  endfunction

  always @(posedge clk) begin : shadow
    int busy_banks;
    int h;
    int d;
    int b;
    logic [BODY_BITS-1:0] body;
    if (`MRE_QUEUES.reset_n !== 1'b1) begin
      if (!core_reset_q && hessle_mre_tb.cycle > 10) begin
        note_core_reset();
      end
      core_reset_q = 1'b1;
      clear_shadow();
    end else begin
      core_reset_q = 1'b0;

      // one transmit read a cycle lets one load count at most reach busy
      busy_banks = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        busy_banks += int'(load_count[bank] >= 2);
        if ($countones(entry_valid[bank]) == RECORD_ENTRIES) begin
          record_full_cycles++;
        end
        if ($countones(link_valid[bank]) == LINK_ENTRIES) begin
          link_full_cycles++;
        end
        if (descriptor_fill[bank] > descriptor_fill_peak) begin
          descriptor_fill_peak = descriptor_fill[bank];
        end
      end
      if (busy_banks > 1) begin
        shadow_error($sformatf("%0d record banks busy at once", busy_banks));
      end

      // record bank writes against the live records
      for (int bank = 0; bank < BANKS; bank++) begin
        if (record_write[bank] === 1'b1) begin
          h = int'(record_write_address[bank]) * BANKS + bank;
          if (record_spill[bank] === 1'b1) begin
            if (record_live[h]) begin
              shadow_error($sformatf("free-list push onto live handle %0d", h));
            end
          end else if (!record_live[h]) begin
            shadow_error($sformatf("record bank %0d written for handle %0d, which is free", bank, h));
          end else if (record_write_data[bank][BODY_BITS-1:0] !== record_body[h]) begin
            shadow_error($sformatf("record bank %0d wrote handle %0d with pointer %h, its record holds %h", bank, h,
                                   record_write_data[bank][PTR_BITS-1:0], record_body[h][PTR_BITS-1:0]));
          end
        end
      end

      // the transmit read of the cycle before
      if (read_expected) begin
        body = {`MRE_RECORDS.read_fanout, `MRE_RECORDS.read_len, `MRE_RECORDS.read_ptr};
        if (body !== read_expected_body) begin
          shadow_error($sformatf("transmit read of handle %0d returned pointer %h, its record holds %h",
                                 read_expected_handle, body[PTR_BITS-1:0], read_expected_body[PTR_BITS-1:0]));
        end
        if (read_expected_linked && int'(`MRE_RECORDS.read_next) != read_expected_next) begin
          shadow_error($sformatf("transmit read of handle %0d returned next %0d, linked to %0d", read_expected_handle,
                                 `MRE_RECORDS.read_next, read_expected_next));
        end
      end
      read_expected = 1'b0;

      // records that leave the transmit, from the cache or the banks
      if (`MRE_QUEUES.u_record_cache.finish_lookup === 1'b1) begin
        h = int'(`MRE_QUEUES.u_record_cache.finish_handle);
        if (!record_live[h] || `MRE_QUEUES.sent_ptr !== record_body[h][PTR_BITS-1:0]) begin
          shadow_error($sformatf("transmit sent handle %0d with pointer %h, its record holds %h (live %0d)", h,
                                 `MRE_QUEUES.sent_ptr, record_body[h][PTR_BITS-1:0], record_live[h]));
        end
      end

      // frees, then new records and links
      if (`MRE_RECORDS.release_valid === 1'b1) begin
        h = int'(`MRE_RECORDS.release_handle);
        b = h % BANKS;
        if (link_held(b, h / BANKS)) begin
          record_link_drops++;
          record_dropped[h] = 1'b1;
          for (int e = 0; e < LINK_ENTRIES; e++) begin
            if (link_valid[b][e] === 1'b1 && int'(link_address[b][e]) == h / BANKS && link_done[b][e] === 1'b1) begin
              record_drops_read_done++;
            end
          end
          if (record_overflow[b] === 1'b1) begin
            record_drop_spills++;
          end
        end else begin
          record_dropped[h] = 1'b0;
        end
        if (open_case == "link_busy_bank" && is_reuse(open_step) && h == handle(hessle_mre_tb.case_first) &&
            !reuse_freed) begin
          reuse_freed = 1'b1;
          reuse_link_dropped += int'(link_held(b, h / BANKS));
          reuse_record_dropped += int'(entry_held(b, h / BANKS));
          $display("PROBE link_busy_bank %s: P (handle %0d) freed at cycle %0d with a link entry %s and a record entry %s, bank %0d read by the transmit: %0d",
                   open_step, h, hessle_mre_tb.cycle, link_held(b, h / BANKS) ? "waiting" : "gone",
                   entry_held(b, h / BANKS) ? "waiting" : "gone", b, bank_read(b));
        end
        record_live[h] = 1'b0;
      end
      if (record_valid === 1'b1 && record_ready === 1'b1) begin
        h = int'(record_handle);
        if (record_dropped[h]) begin
          record_drop_reuses++;
          record_dropped[h] = 1'b0;
        end
        record_live[h] = 1'b1;
        record_body[h] = {`MRE_RECORDS.record_fanout, `MRE_RECORDS.record_len, record_ptr};
        record_linked[h] = 1'b0;
        if (record_link === 1'b1) begin
          record_linked[int'(record_tail)] = 1'b1;
          record_next[int'(record_tail)] = h;
        end
      end
      if (read_valid === 1'b1) begin
        h = int'(read_handle);
        if (!record_live[h]) begin
          shadow_error($sformatf("transmit read of handle %0d, which is free", h));
        end
        read_expected = 1'b1;
        read_expected_handle = h;
        read_expected_body = record_body[h];
        read_expected_linked = record_linked[h] && !(record_valid === 1'b1 && record_ready === 1'b1 &&
                                                     record_link === 1'b1 && int'(record_tail) == h);
        read_expected_next = record_next[h];
      end

      // descriptor queue writes and drops, oldest entry first
      for (int bank = 0; bank < BANKS; bank++) begin
        if (descriptor_issue[bank] === 1'b1 || descriptor_discard[bank] === 1'b1) begin
          d = int'(descriptor_head_address[bank]) * BANKS + bank;
          if (queue_size[bank] == 0 || queue_address[bank][0] != int'(descriptor_head_address[bank])) begin
            shadow_error($sformatf("descriptor bank %0d took descriptor %0d from its queue out of order", bank, d));
          end else if (descriptor_issue[bank] === 1'b1 &&
                       (!queue_alive[bank][0] || descriptor_write_data[bank][WORD_BITS-1:0] !== queue_word[bank][0])) begin
            shadow_error($sformatf("descriptor bank %0d wrote a link of descriptor %0d that was dropped or changed", bank, d));
          end else if (descriptor_discard[bank] === 1'b1 && queue_alive[bank][0]) begin
            shadow_error($sformatf("descriptor bank %0d dropped the link of descriptor %0d, which was enqueued after its last free",
                                   bank, d));
          end
          if (queue_size[bank] > 0) begin
            queue_pop(bank);
          end
        end
        if (descriptor_spill[bank] === 1'b1) begin
          d = int'(descriptor_spill_address[bank]) * BANKS + bank;
          if (descriptor_live[d]) begin
            shadow_error($sformatf("free-list push onto live descriptor %0d", d));
          end
          if (dead_link_queued(d)) begin
            descriptor_dead_spilled++;
          end
        end
      end
      if (`MRE_DESCRIPTORS.free_valid_q === 1'b1) begin
        d = int'(`MRE_DESCRIPTORS.free_descriptor_q);
        b = d % BANKS;
        if (!descriptor_live[d]) begin
          shadow_error($sformatf("descriptor %0d freed while free", d));
        end
        descriptor_live[d] = 1'b0;
        for (int e = 0; e < queue_size[b]; e++) begin
          if (queue_address[b][e] == d / BANKS && queue_alive[b][e]) begin
            queue_alive[b][e] = 1'b0;
            descriptor_drops++;
          end
        end
      end
      if (`MRE_DESCRIPTORS.allocate_valid === 1'b1) begin
        d = int'(`MRE_DESCRIPTORS.allocate_descriptor);
        if (descriptor_live[d]) begin
          shadow_error($sformatf("descriptor %0d allocated while live", d));
        end
        if (dead_link_queued(d)) begin
          descriptor_dead_reallocated++;
        end
        descriptor_live[d] = 1'b1;
      end
      if (`MRE_DESCRIPTORS.link_valid === 1'b1) begin
        d = int'(`MRE_DESCRIPTORS.link_descriptor);
        b = d % BANKS;
        if (!descriptor_live[d]) begin
          shadow_error($sformatf("link written into descriptor %0d, which is free", d));
        end
        if (dead_link_queued(d)) begin
          descriptor_dead_relinked++;
        end
        if (queue_size[b] < QUEUE_LIMIT) begin
          queue_address[b][queue_size[b]] = d / BANKS;
          queue_alive[b][queue_size[b]] = 1'b1;
          queue_word[b][queue_size[b]] = `MRE_DESCRIPTORS.link_word;
          queue_size[b]++;
        end else begin
          shadow_error($sformatf("descriptor bank %0d holds more than %0d links", b, QUEUE_LIMIT));
        end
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
    reuse_link_dropped = 0;
    reuse_record_dropped = 0;
    reuse_freed = 1'b0;
    link_trials = 0;
    link_reached = 0;
    hog_bank = -1;
    tails_bank = -1;
    tails_hog_bank = -1;
    tails_window_cycles = 0;
    tails_run_peak = 0;
    hog_window_cycles = 0;
    hog_bank_reads = '{default: 0};
    hog_busy_cycles = '{default: 0};
    hog_bank_records = '{default: 0};
    hog_bank_links = '{default: 0};
    hog_busy_takes = 0;
    hog_busy_alone = 0;
    watch(-1, -1, -1);
    shadow_errors = 0;
    skip_q = 1'b0;
    skip_reads = 0;
    skip_forwards = 0;
    record_link_drops = 0;
    record_drops_read_done = 0;
    record_drop_spills = 0;
    record_drop_reuses = 0;
    descriptor_drops = 0;
    descriptor_dead_reallocated = 0;
    descriptor_dead_relinked = 0;
    descriptor_dead_spilled = 0;
    reset_count = 0;
    record_full_cycles = 0;
    link_full_cycles = 0;
    descriptor_fill_peak = 0;
    reset_record_entries = 0;
    reset_link_entries = 0;
    reset_link_reads = 0;
    reset_descriptor_links = 0;
    reset_loaded_banks = 0;
    core_reset_q = 1'b1;
    clear_shadow();
  end

  final begin
    $display("PROBE bank queues: %0d record links dropped at the free of their handle (%0d after their read, %0d of those handles freed into the overflow queue, %0d taken again), %0d descriptor links dropped (%0d of those descriptors allocated again, %0d linked again and %0d pushed onto the free list while the dead entry was still queued)",
             record_link_drops, record_drops_read_done, record_drop_spills, record_drop_reuses, descriptor_drops, descriptor_dead_reallocated,
             descriptor_dead_relinked, descriptor_dead_spilled);
    $display("PROBE core resets: %0d, holding %0d record entries, %0d link entries (%0d read), %0d descriptor links and %0d busy record banks in all",
             reset_count, reset_record_entries, reset_link_entries, reset_link_reads, reset_descriptor_links,
             reset_loaded_banks);
    $display("PROBE limits: record entries of a bank all held in %0d bank cycles, link entries in %0d, fullest descriptor link queue %0d of %0d",
             record_full_cycles, link_full_cycles, descriptor_fill_peak, DESCRIPTOR_LINK_DEPTH);
    $display("PROBE shadow: %0d errors", shadow_errors);
    if (failures > 0) begin
      $error("%0d preconditions not reached", failures);
    end
    if (skip_forwards > 0) begin
      $display("PRECONDITION same_cycle_link: confirmed, %0d of %0d descriptor reads without the macro found a successor linked in their cycle and took its word from the queue",
               skip_forwards, skip_reads);
    end
    if (reset_record_entries + reset_link_entries + reset_descriptor_links > 0) begin
      $display("PRECONDITION reset_queues: confirmed, %0d core resets met %0d record entries, %0d link entries (%0d read) and %0d descriptor links",
               reset_count, reset_record_entries, reset_link_entries, reset_link_reads, reset_descriptor_links);
    end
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

// Copies made between each pick and its visit's first copy, against the copies
// that the visit counted ahead of the pick. A visit in flight whose row has two
// or three interfaces counts as one, so two of them can hide four copies.
module hessle_mre_pick_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       pick_valid,
  input logic [5:0] copies_ahead,
  input logic       issue,
  input logic       row_arrives
);

  localparam int HIDDEN_LIMIT = 4;

  int issued;
  int pick_issued [$];
  int pick_counted [$];
  int row_issued;
  int row_counted;
  bit row_waiting;
  int picks;
  int most_issued;
  int most_hidden;
  int over_limit;

  always @(negedge clk) begin
    if (!reset_n) begin
      pick_issued.delete();
      pick_counted.delete();
      row_waiting = 0;
    end else begin
      if (issue && row_waiting) begin
        picks++;
        most_issued = (issued - row_issued > most_issued) ? issued - row_issued : most_issued;
        most_hidden = (issued - row_issued - row_counted > most_hidden) ? issued - row_issued - row_counted : most_hidden;
        if (issued - row_issued - row_counted > HIDDEN_LIMIT) begin
          over_limit++;
        end
        row_waiting = 0;
      end

      if (row_arrives && pick_issued.size() > 0) begin
        row_issued = pick_issued.pop_front();
        row_counted = pick_counted.pop_front();
        row_waiting = 1;
      end

      if (pick_valid) begin
        pick_issued.push_back(issued);
        pick_counted.push_back(int'(copies_ahead));
      end

      if (issue) begin
        issued++;
      end
    end
  end

  final begin
    $display("PROBE picks: %0d visits, at most %0d copies between a pick and its first copy, at most %0d more than counted (limit %0d), %0d over the limit",
             picks, most_issued, most_hidden, HIDDEN_LIMIT, over_limit);
    if (over_limit > 0) begin
      $error("%0d picks came more than %0d copies early", over_limit, HIDDEN_LIMIT);
    end
  end

endmodule

bind mre_sessions hessle_mre_pick_probe u_pick_probe (
  .clk          (clk),
  .reset_n      (u_visit.reset_n),
  .pick_valid   (pick_valid),
  .copies_ahead (u_visit.copies_ahead),
  .issue        (u_interface_picker.issue),
  .row_arrives  (u_interface_picker.next_moves | u_interface_picker.to_current)
);
