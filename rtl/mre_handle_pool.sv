// Free handles of one record bank
//
// We hand out freed handles from the recycle FIFO first, then the bank's
// never-used handles from a counter, and only then handles of the free list
// that is threaded through the records' next fields, read into the FIFO when it
// runs low. A release that finds the FIFO full waits in an overflow queue until
// the bank is free for the push onto that list, or until the FIFO has room. The
// descriptor banks use the same pool, with their sentinels left out of the counter.
module mre_handle_pool
  import hessle_mre_pkg::*;
#(
  parameter int BANK = 0,
  parameter int RECYCLE_DEPTH = 8,
  parameter int OVERFLOW_DEPTH = 16,
  parameter int OVERFLOW_RESERVE = 10,
  parameter int REFILL_LEVEL = 2,
  parameter int HIGH_LEVEL = RECYCLE_DEPTH,
  parameter int FIRST_FRESH = 0,
  localparam int ADDRESS_BITS = HANDLE_BITS - BANK_BITS
) (
  input  logic                    clk,
  input  logic                    reset_n,

  output logic                    available,
  output logic [HANDLE_BITS-1:0]  next_handle,
  input  logic                    take,
  output logic                    spare,
  output logic                    plenty,

  input  logic                    release_valid,
  input  logic [ADDRESS_BITS-1:0] release_address,
  output logic                    pressure,

  output logic                    spill_request,
  output logic [ADDRESS_BITS-1:0] spill_address,
  output logic [ADDRESS_BITS-1:0] spill_link,
  input  logic                    spill_issue,

  output logic                    refill_request,
  output logic [ADDRESS_BITS-1:0] refill_address,
  input  logic                    refill_issue,
  input  logic [ADDRESS_BITS-1:0] refill_link
);

  localparam int RECYCLE_POINTER_BITS = $clog2(RECYCLE_DEPTH);
  localparam int OVERFLOW_POINTER_BITS = $clog2(OVERFLOW_DEPTH);
  localparam int RECYCLE_COUNT_BITS = RECYCLE_POINTER_BITS + 1;
  localparam int OVERFLOW_COUNT_BITS = OVERFLOW_POINTER_BITS + 1;
  localparam logic [RECYCLE_COUNT_BITS-1:0] RECYCLE_FULL = RECYCLE_COUNT_BITS'(RECYCLE_DEPTH);
  localparam logic [OVERFLOW_COUNT_BITS-1:0] OVERFLOW_FULL = OVERFLOW_COUNT_BITS'(OVERFLOW_DEPTH);
  localparam logic [RECYCLE_COUNT_BITS-1:0] RECYCLE_LOW = RECYCLE_COUNT_BITS'(REFILL_LEVEL);
  localparam logic [RECYCLE_COUNT_BITS-1:0] RECYCLE_HIGH = RECYCLE_COUNT_BITS'(HIGH_LEVEL);

  logic [ADDRESS_BITS-1:0]          recycle_entry [RECYCLE_DEPTH];
  logic [RECYCLE_POINTER_BITS-1:0]  recycle_read;
  logic [RECYCLE_POINTER_BITS-1:0]  recycle_write;
  logic [RECYCLE_COUNT_BITS-1:0]    recycle_count;

  logic [ADDRESS_BITS-1:0]          overflow_entry [OVERFLOW_DEPTH];
  logic [OVERFLOW_POINTER_BITS-1:0] overflow_read;
  logic [OVERFLOW_POINTER_BITS-1:0] overflow_write;
  logic [OVERFLOW_COUNT_BITS-1:0]   overflow_count;

  logic [ADDRESS_BITS:0]            fresh_count;
  logic [ADDRESS_BITS-1:0]          list_head;
  logic [ADDRESS_BITS:0]            list_count;
  logic                             refill_pending;
  logic                             spill_pending;
  logic [ADDRESS_BITS-1:0]          next_address;

  logic recycle_high;
  logic recycle_empty;
  logic overflow_empty;
  logic fresh_left;
  logic move_back;
  logic second_push;
  logic [ADDRESS_BITS-1:0] second_address;
  logic release_to_recycle;
  logic release_to_overflow;
  logic overflow_pop;
  logic load;
  logic load_recycle;
  logic load_fresh;

  assign recycle_high = recycle_count >= RECYCLE_HIGH;
  assign recycle_empty = recycle_count == '0;
  assign overflow_empty = overflow_count == '0;
  assign fresh_left = !fresh_count[ADDRESS_BITS];

  // recycle FIFO writes: a release, plus a move back or a refilled handle
  // Above the high level the overflow queue goes to the list instead of back.
  assign move_back = !overflow_empty && !recycle_high && !refill_pending && !spill_pending;
  assign second_push = move_back || refill_pending;
  assign second_address = refill_pending ? list_head : overflow_entry[overflow_read];
  assign release_to_recycle = release_valid && (32'(recycle_count) + 32'(second_push) < RECYCLE_DEPTH);
  assign release_to_overflow = release_valid && !release_to_recycle;
  assign overflow_pop = move_back || spill_pending;

  // handle hand-out
  assign load = take || !available;
  assign load_recycle = load && !recycle_empty;
  assign load_fresh = load && recycle_empty && fresh_left;
  assign next_handle = {next_address, BANK_BITS'(BANK)};

  // a second entry can follow a take in the next cycle
  assign spare = available && (!recycle_empty || fresh_left);
  assign plenty = recycle_high;

  // free-list traffic
  // The bank grants a spill late in the cycle, so the pool only registers the
  // grant and pops the overflow queue and moves the list head one cycle later.
  assign spill_request = !overflow_empty && recycle_high && !refill_pending && !spill_pending;
  assign spill_address = overflow_entry[overflow_read];
  assign spill_link = list_head;
  assign refill_request = !fresh_left && list_count != '0 && recycle_count <= RECYCLE_LOW
                          && overflow_empty && !refill_pending;
  assign refill_address = list_head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available <= 1'b0;
      fresh_count <= (ADDRESS_BITS + 1)'(FIRST_FRESH);
    end else if (load) begin
      available <= load_recycle || load_fresh;
      if (load_fresh) begin
        fresh_count <= fresh_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_recycle) begin
      next_address <= recycle_entry[recycle_read];
    end else if (load_fresh) begin
      next_address <= fresh_count[ADDRESS_BITS-1:0];
    end
  end

  // recycle FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recycle_read <= '0;
      recycle_write <= '0;
      recycle_count <= '0;
    end else begin
      if (load_recycle) begin
        recycle_read <= recycle_read + 1'b1;
      end
      recycle_write <= recycle_write + RECYCLE_POINTER_BITS'(second_push) + RECYCLE_POINTER_BITS'(release_to_recycle);
      recycle_count <= recycle_count + RECYCLE_COUNT_BITS'(second_push) + RECYCLE_COUNT_BITS'(release_to_recycle)
                       - RECYCLE_COUNT_BITS'(load_recycle);
    end
  end

  always_ff @(posedge clk) begin
    if (second_push) begin
      recycle_entry[recycle_write] <= second_address;
    end
    if (release_to_recycle) begin
      recycle_entry[recycle_write + RECYCLE_POINTER_BITS'(second_push)] <= release_address;
    end
  end

  // overflow queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_read <= '0;
      overflow_write <= '0;
      overflow_count <= '0;
    end else begin
      if (overflow_pop) begin
        overflow_read <= overflow_read + 1'b1;
      end
      if (release_to_overflow) begin
        overflow_write <= overflow_write + 1'b1;
      end
      overflow_count <= overflow_count + OVERFLOW_COUNT_BITS'(release_to_overflow)
                        - OVERFLOW_COUNT_BITS'(overflow_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_to_overflow) begin
      overflow_entry[overflow_write] <= release_address;
    end
  end

  // Releases that can still come once the transmit stops taking requests must
  // fit into the overflow queue, because it drains only in cycles that the
  // transmit leaves the bank free.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pressure <= 1'b0;
    end else begin
      pressure <= 32'(overflow_count) + 32'(release_to_overflow) >= OVERFLOW_DEPTH - OVERFLOW_RESERVE;
    end
  end

  // free list in the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_count <= '0;
      refill_pending <= 1'b0;
      spill_pending <= 1'b0;
    end else begin
      refill_pending <= refill_issue;
      spill_pending <= spill_issue;
      if (spill_pending) begin
        list_count <= list_count + 1'b1;
      end else if (refill_pending) begin
        list_count <= list_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_pending) begin
      list_head <= spill_address;
    end else if (refill_pending) begin
      list_head <= refill_link;
    end
  end

  // checks
  logic [RECYCLE_COUNT_BITS-1:0] recycle_offset [RECYCLE_DEPTH];
  logic [OVERFLOW_COUNT_BITS-1:0] overflow_offset [OVERFLOW_DEPTH];
  logic double_free;

  always_comb begin
    double_free = available && release_address == next_address;
    if (release_address >= fresh_count[ADDRESS_BITS-1:0] && fresh_left) begin
      double_free = 1'b1;
    end
    if (list_count != '0 && release_address == list_head) begin
      double_free = 1'b1;
    end
    for (int i = 0; i < RECYCLE_DEPTH; i++) begin
      recycle_offset[i] = RECYCLE_COUNT_BITS'(RECYCLE_POINTER_BITS'(i - 32'(recycle_read)));
      if (recycle_offset[i] < recycle_count && recycle_entry[i] == release_address) begin
        double_free = 1'b1;
      end
    end
    for (int i = 0; i < OVERFLOW_DEPTH; i++) begin
      overflow_offset[i] = OVERFLOW_COUNT_BITS'(OVERFLOW_POINTER_BITS'(i - 32'(overflow_read)));
      if (overflow_offset[i] < overflow_count && overflow_entry[i] == release_address) begin
        double_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(release_valid && double_free))
        else $error("handle %0d of bank %0d freed while free", release_address, BANK);
      assert (!(take && !available))
        else $error("handle taken from empty bank %0d", BANK);
      // The overflow queue drains only in cycles that the transmit leaves free.
      assert (!(release_to_overflow && overflow_count == OVERFLOW_FULL && !overflow_pop))
        else $error("overflow queue of bank %0d lost a handle", BANK);
      assert (!(spill_issue && refill_issue))
        else $error("spill and refill together in bank %0d", BANK);
      assert (recycle_count <= RECYCLE_FULL)
        else $error("recycle FIFO of bank %0d overrun", BANK);
    end
  end

endmodule
