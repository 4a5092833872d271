// ===========================================================================
// controller.sv : board controller model with link, memory and SPI
// ===========================================================================

`timescale 1ns / 1ps

// ===========================================================================
// Link messages and waiting fills
// ===========================================================================

package controller_pkg;

  class link_message;
    logic [15:0] beats[$];
    int          id;
  endclass

  class pending_fill;
    int          entry;
    int          number;
    bit          is_word;
    logic [31:0] address;
    logic [15:0] beats[$];
    longint      due;
  endclass

endpackage

// ===========================================================================
// Controller
// ===========================================================================

module esino_controller (
  input  logic        link_in_clk,
  output logic        link_in_valid,
  output logic [15:0] link_in_data,
  input  logic        link_out_clk,
  input  logic        link_out_valid,
  input  logic [15:0] link_out_data,
  output logic        core_rst_n,
  output logic        link_rst_n,
  output logic        spi_sck,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  import ref_model::*;
  import controller_pkg::*;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int    CREDITS        = 32;
  localparam real   LINK_PERIOD    = 10.0;
  localparam real   SPI_HALF       = 40.0;
  localparam real   INPUT_DELAY    = 2.0;
  localparam real   SAMPLE_DELAY   = 8.0;
  localparam real   RESET_GRACE_NS = 200.0;

  // =========================================================================
  // Failure reporting
  // =========================================================================

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0t ERROR %s", $time, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose) $display("%0t %s", $time, message);
  endfunction

  bit verbose = 1'b0;

  // =========================================================================
  // Shared state
  // =========================================================================

  table_memory memory = new();
  group_table  groups = new();

  typedef struct {
    int          id;
    bit          is_flush;
    logic [4:0]  tag;
    logic [3:0]  master;
    logic [19:0] page;
    logic        write;
    logic [1:0]  scope;
    logic [2:0]  group;
    int          since;
    bit          answered;
    bit          voided;
    bit          allow_error;
    bit          forced;
    answer_t     forced_answer;
    answer_t     answer;
    longint      sent_time;
    longint      answer_time;
  } transaction_t;

  transaction_t transactions[int];
  int           outstanding[$];
  int           voided[$];
  int           tag_owner[32];
  int           credits    = 0;
  int           next_id    = 0;
  int           answers    = 0;
  bit           link_open  = 1'b0;
  bit           auto_start = 1'b1;
  bit           ready_seen = 1'b0;
  bit           expect_ready  = 1'b1;
  bit           forbid_ready  = 1'b0;
  logic [7:0]   last_epoch    = '0;
  int           ready_count   = 0;
  int           ready_count_at_reset = 0;
  longint       reset_time    = -1;
  longint       answer_log[$];
  bit           measure = 1'b0;
  bit           core_was_reset = 1'b0;

  initial begin
    foreach (tag_owner[i]) tag_owner[i] = -1;
  end

  // =========================================================================
  // Inbound link driver
  // =========================================================================

  link_message request_queue[$];
  link_message start_queue[$];
  pending_fill fills[$];
  pending_fill voided_fills[$];
  logic [16:0] raw_beats[$];
  logic [15:0] current[$];
  bit          transmit_enable = 1'b1;
  bit          held[logic [31:0]];

  int fill_delay_min = 20;
  int fill_delay_max = 20;
  int fault_plan[logic [31:0]][$];
  int fetch_count[logic [31:0]];
  int fetches = 0;

  typedef struct {
    logic [31:0] address;
    int          entry;
    int          number;
    bit          is_word;
    longint      time_ns;
  } fetch_record_t;

  fetch_record_t fetch_log[$];

  initial begin
    link_in_valid = 1'b0;
    link_in_data  = '0;
  end

  always @(posedge link_in_clk) begin
    #(INPUT_DELAY);
    drive_beat();
  end

  task automatic drive_beat();
    link_message message;
    int          pick;
    if (current.size() == 0 && raw_beats.size() != 0) begin
      {link_in_valid, link_in_data} = raw_beats.pop_front();
      return;
    end
    if (current.size() == 0 && transmit_enable) begin
      if (start_queue.size() != 0) begin
        message = start_queue.pop_front();
        current = message.beats;
      end else begin
        pick = due_fill();
        if (pick >= 0) begin
          current = fills[pick].beats;
          fills.delete(pick);
        end else if (request_queue.size() != 0) begin
          message = request_queue.pop_front();
          current = message.beats;
          if (message.id >= 0) transactions[message.id].sent_time = $time;
        end
      end
    end
    if (current.size() != 0) begin
      link_in_valid = 1'b1;
      link_in_data  = current.pop_front();
    end else begin
      link_in_valid = 1'b0;
      link_in_data  = 16'($urandom);
    end
  endtask

  function automatic int due_fill();
    int best;
    best = -1;
    foreach (fills[i]) begin
      if (fills[i].due <= $time && !held.exists(fills[i].address)) begin
        if (best < 0 || fills[i].due < fills[best].due) best = i;
      end
    end
    return best;
  endfunction

  // =========================================================================
  // Requests and flushes
  // =========================================================================

  function automatic int free_tag();
    for (int i = 0; i < 32; i++) begin
      int tag;
      tag = (next_id + i) % 32;
      if (tag_owner[tag] < 0) return tag;
    end
    return -1;
  endfunction

  task automatic wait_credit();
    while (!link_open || credits == 0 || free_tag() < 0) @(posedge link_in_clk);
  endtask

  function automatic int open_transaction(bit is_flush);
    transaction_t entry;
    int           tag;
    tag = free_tag();
    if (tag < 0 || credits == 0) fail("bench: no credit or tag left");
    entry             = '{default: '0};
    entry.id          = next_id++;
    entry.is_flush    = is_flush;
    entry.tag         = 5'(tag);
    entry.since       = memory.version;
    entry.sent_time   = -1;
    entry.answer_time = -1;
    transactions[entry.id] = entry;
    tag_owner[tag] = entry.id;
    credits--;
    outstanding.push_back(entry.id);
    return entry.id;
  endfunction

  task automatic send_request(input logic [3:0] master, input logic [19:0] page, input logic write,
                              output int id);
    link_message message;
    wait_credit();
    id = open_transaction(1'b0);
    transactions[id].master = master;
    transactions[id].page   = page;
    transactions[id].write  = write;
    message = new();
    message.id    = id;
    message.beats = '{request_beat(write, transactions[id].tag, master, page), page[15:0]};
    request_queue.push_back(message);
  endtask

  task automatic send_flush(input logic [1:0] scope, input logic [2:0] group, input logic [19:0] page,
                            output int id);
    link_message message;
    wait_credit();
    id = open_transaction(1'b1);
    transactions[id].scope = scope;
    transactions[id].group = group;
    transactions[id].page  = page;
    message = new();
    message.id    = id;
    message.beats = '{{2'b01, scope, transactions[id].tag, group, page[19:16]}, page[15:0]};
    request_queue.push_back(message);
  endtask

  // A Request or Flush whose beats the test places itself, for exact link
  // timing. Its credit and tag are taken as if it had been sent now.
  task automatic claim_request(input logic [3:0] master, input logic [19:0] page, input logic write,
                               output int id, output logic [31:0] beats);
    wait_credit();
    id = open_transaction(1'b0);
    transactions[id].master    = master;
    transactions[id].page      = page;
    transactions[id].write     = write;
    transactions[id].sent_time = $time;
    beats = {request_beat(write, transactions[id].tag, master, page), page[15:0]};
  endtask

  task automatic claim_flush(input logic [1:0] scope, input logic [2:0] group, input logic [19:0] page,
                             output int id, output logic [31:0] beats);
    wait_credit();
    id = open_transaction(1'b1);
    transactions[id].scope     = scope;
    transactions[id].group     = group;
    transactions[id].page      = page;
    transactions[id].sent_time = $time;
    beats = {2'b01, scope, transactions[id].tag, group, page[19:16], page[15:0]};
  endtask

  function automatic void place_beats(logic [15:0] beats[$]);
    foreach (beats[i]) raw_beats.push_back({1'b1, beats[i]});
  endfunction

  function automatic void place_pair(logic [31:0] beats);
    raw_beats.push_back({1'b1, beats[31:16]});
    raw_beats.push_back({1'b1, beats[15:0]});
  endfunction

  function automatic void place_idle(int count);
    repeat (count) raw_beats.push_back({1'b0, 16'($urandom)});
  endfunction

  // The waiting Fill of an address, taken out of the controller's queue
  function automatic pending_fill take_fill(logic [31:0] address);
    pending_fill fill;
    foreach (fills[i]) begin
      if (fills[i].address == address) begin
        fill = fills[i];
        fills.delete(i);
        return fill;
      end
    end
    return null;
  endfunction

  // A request the chip must drop: no credit, no record
  task automatic send_stray_request(logic [4:0] tag, logic [3:0] master, logic [19:0] page);
    link_message message;
    message = new();
    message.id    = -1;
    message.beats = '{request_beat(1'b0, tag, master, page), page[15:0]};
    request_queue.push_back(message);
  endtask

  function automatic logic [15:0] request_beat(logic write, logic [4:0] tag, logic [3:0] master,
                                               logic [19:0] page);
    return {2'b00, write, tag, master, page[19:16]};
  endfunction

  task automatic send_start(logic [7:0] epoch);
    link_message message;
    message = new();
    message.id    = -1;
    message.beats = '{{2'b10, 6'd0, epoch}, 16'd0};
    start_queue.push_back(message);
  endtask

  task automatic wait_idle(input real timeout_ns, input string what);
    longint limit;
    limit = $time + longint'(timeout_ns);
    while (outstanding.size() != 0 || request_queue.size() != 0 || current.size() != 0) begin
      if ($time > limit) begin
        fail($sformatf("%s: %0d requests or flushes unanswered after %0.0f ns (oldest id %0d tag %0d)",
                       what, outstanding.size(), timeout_ns, outstanding[0],
                       transactions[outstanding[0]].tag));
      end
      @(posedge link_in_clk);
    end
  endtask

  task automatic wait_answer(input int id, input real timeout_ns);
    longint limit;
    limit = $time + longint'(timeout_ns);
    while (!transactions[id].answered) begin
      if ($time > limit) fail($sformatf("request %0d (tag %0d) not answered within %0.0f ns",
                                        id, transactions[id].tag, timeout_ns));
      @(posedge link_in_clk);
    end
  endtask

  // Expected answer chosen by the test instead of the reference model
  function automatic void force_answer(int id, answer_t answer);
    transactions[id].forced        = 1'b1;
    transactions[id].forced_answer = answer;
  endfunction

  // =========================================================================
  // Table memory answering Fetches
  // =========================================================================

  function automatic void on_fetch(logic [15:0] header, logic [15:0] high, logic [15:0] low);
    pending_fill   fill;
    logic [31:0]   address;
    logic [143:0]  field;
    logic [127:0]  line;
    int            fault;
    int            entry;
    int            number;
    bit            is_word;
    fetch_record_t record;

    address = {high, low};
    is_word = header[13];
    entry   = int'(header[12:9]);
    number  = int'(header[8:7]);
    fetches++;
    note($sformatf("Fetch entry %0d number %0d %s %08h", entry, number, is_word ? "word" : "line", address));

    if (is_word ? (address[2:0] != 0) : (address[3:0] != 0))
      fail($sformatf("Fetch address %08h not aligned to its %s", address, is_word ? "word" : "line"));
    foreach (fills[i]) begin
      if (fills[i].entry == entry && fills[i].number == number)
        fail($sformatf("Fetch reuses entry %0d fetch number %0d of an unanswered Fetch", entry, number));
    end
    if (!expect_ready && !fetch_is_needed(address, is_word))
      fail($sformatf("Fetch of %s %08h that no outstanding request needs", is_word ? "word" : "line", address));

    record = '{address: address, entry: entry, number: number, is_word: is_word, time_ns: $time};
    fetch_log.push_back(record);
    if (fetch_count.exists(address)) fetch_count[address]++;
    else fetch_count[address] = 1;

    // data as the memory holds it now
    if (is_word) field = {64'd0, ecc72_encode(memory.word(address))};
    else begin
      line  = memory.line(address);
      field = {ecc72_encode(line[127:64]), ecc72_encode(line[63:0])};
    end

    fault = FILL_CLEAN;
    if (fault_plan.exists(address) && fault_plan[address].size() != 0) fault = fault_plan[address].pop_front();
    field = damage(field, is_word, fault);

    fill = new();
    fill.entry   = entry;
    fill.number  = number;
    fill.is_word = is_word;
    fill.address = address;
    fill.due     = $time + longint'(LINK_PERIOD * $urandom_range(fill_delay_max, fill_delay_min));
    fill.beats.push_back({2'b11, is_word, 4'(entry), 2'(number), (fault == FILL_STATUS), 6'd0});
    for (int k = 0; k < (is_word ? 5 : 9); k++) fill.beats.push_back(field[16 * k +: 16]);
    fills.push_back(fill);
  endfunction

  function automatic logic [143:0] damage(logic [143:0] field, bit is_word, int fault);
    int codeword;
    int first;
    int second;
    codeword = is_word ? 0 : int'($urandom_range(1, 0));
    first    = $urandom_range(71, 0);
    second   = (first + $urandom_range(70, 1)) % 72;
    case (fault)
      FILL_SINGLE: field[72 * codeword + first] = ~field[72 * codeword + first];
      FILL_DOUBLE: begin
        field[72 * codeword + first]  = ~field[72 * codeword + first];
        field[72 * codeword + second] = ~field[72 * codeword + second];
      end
      FILL_STATUS: for (int k = 0; k < 9; k++) field[16 * k +: 16] = 16'($urandom);
      default: ;
    endcase
    return field;
  endfunction

  function automatic bit fetch_is_needed(logic [31:0] address, bit is_word);
    logic [31:0] needed[$];
    int          ids[$];
    ids = outstanding;
    foreach (voided[i]) ids.push_back(voided[i]);
    foreach (ids[i]) begin
      transaction_t entry;
      entry = transactions[ids[i]];
      if (entry.is_flush) continue;
      fetch_addresses(groups, memory, entry.master, entry.page, entry.since, needed);
      if (groups.table_mode(entry.master) != is_word) continue;
      foreach (needed[j]) if (needed[j] == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void plan_faults(logic [31:0] address, int kinds[$]);
    fault_plan[address] = kinds;
  endfunction

  function automatic int fetch_total(logic [31:0] address);
    return fetch_count.exists(address) ? fetch_count[address] : 0;
  endfunction

  function automatic void hold(logic [31:0] address);
    held[address] = 1'b1;
  endfunction

  function automatic void release_hold(logic [31:0] address);
    held.delete(address);
  endfunction

  function automatic int waiting_fills(logic [31:0] address);
    int count;
    count = 0;
    foreach (fills[i]) if (fills[i].address == address) count++;
    return count;
  endfunction

  // Store a table word and keep the expectations of requests in flight open
  function automatic void store_line(logic [31:0] address, logic [127:0] value);
    memory.write_line(address, value);
  endfunction

  function automatic void store_word(logic [31:0] address, logic [63:0] value);
    memory.write_word(address, value);
  endfunction

  // =========================================================================
  // Outbound link monitor
  // =========================================================================

  logic [15:0] received[$];
  int          expected_beats = 0;

  always @(posedge link_out_clk) begin
    #(SAMPLE_DELAY);
    monitor_beat(link_out_valid, link_out_data);
  end

  function automatic void monitor_beat(logic valid, logic [15:0] data);
    if (!valid) begin
      if (received.size() != 0) begin
        if (!in_reset_window())
          fail($sformatf("outbound message of type %02b cut short after %0d beats", received[0][15:14],
                         received.size()));
        received.delete();
      end
      return;
    end
    if (received.size() == 0) begin
      case (data[15:14])
        2'b00:   expected_beats = 2;
        2'b01:   expected_beats = 3;
        2'b10:   expected_beats = 2;
        default: fail($sformatf("outbound header %04h has type 11", data));
      endcase
    end
    received.push_back(data);
    if (received.size() < expected_beats) return;
    case (received[0][15:14])
      2'b00:   on_answer(received[0], received[1]);
      2'b01:   on_fetch(received[0], received[1], received[2]);
      default: on_ready(received[0]);
    endcase
    received.delete();
  endfunction

  function automatic bit in_reset_window();
    return expect_ready;
  endfunction

  // =========================================================================
  // Answers
  // =========================================================================

  function automatic void on_answer(logic [15:0] first, logic [15:0] second);
    answer_t      answer;
    answer_t      accepted[$];
    logic [4:0]   tag;
    int           id;
    transaction_t entry;
    bit           matched;
    string        list;

    tag    = first[13:9];
    answer = '{result: first[8:7], reason: first[6:4], page: {first[3:0], second}};
    id     = tag_owner[tag];

    if (!link_open && !(reset_time >= 0 && $time <= reset_time + longint'(RESET_GRACE_NS)))
      fail($sformatf("Answer (tag %0d, %s) while the link is closed", tag, answer_text(answer)));
    if (id < 0) begin
      fail($sformatf("Answer for tag %0d, which has no request or flush outstanding (%s)",
                     tag, answer_text(answer)));
      return;
    end
    entry = transactions[id];

    if (entry.is_flush) begin
      if (answer != flush_done())
        fail($sformatf("flush tag %0d answered with %s", tag, answer_text(answer)));
      foreach (outstanding[i]) begin
        if (outstanding[i] < id)
          fail($sformatf("flush tag %0d answered before older %s tag %0d", tag,
                         transactions[outstanding[i]].is_flush ? "flush" : "request",
                         transactions[outstanding[i]].tag));
      end
    end else begin
      if (entry.forced) accepted.push_back(entry.forced_answer);
      else expected_answers(groups, memory, entry.master, entry.page, entry.write, entry.since, accepted);
      if (entry.allow_error) accepted.push_back(deny(REASON_ERROR));
      matched = 1'b0;
      foreach (accepted[i]) if (accepted[i] == answer) matched = 1'b1;
      if (!matched) begin
        list = "";
        foreach (accepted[i]) list = {list, (i == 0) ? "" : " or ", answer_text(accepted[i])};
        fail($sformatf("request tag %0d master %0d page %05h %s answered %s, expected %s", tag,
                       entry.master, entry.page, entry.write ? "write" : "read", answer_text(answer), list));
      end
    end

    transactions[id].answered    = 1'b1;
    transactions[id].answer      = answer;
    transactions[id].answer_time = $time;
    tag_owner[tag] = -1;
    credits++;
    answers++;
    foreach (outstanding[i]) begin
      if (outstanding[i] == id) begin
        outstanding.delete(i);
        break;
      end
    end
    if (measure && !entry.is_flush) answer_log.push_back($time);
  endfunction

  // =========================================================================
  // Ready and Start
  // =========================================================================

  function automatic void on_ready(logic [15:0] header);
    logic [7:0] epoch;
    epoch = header[7:0];
    note($sformatf("Ready epoch %02h credits %0d", epoch, header[13:8]));
    if (forbid_ready) fail($sformatf("Ready (epoch %02h) while memory BIST runs", epoch));
    if (!expect_ready) fail($sformatf("Ready (epoch %02h) without a reset before it", epoch));
    if (header[13:8] != 6'(CREDITS)) fail($sformatf("Ready grants %0d credits, not %0d", header[13:8], CREDITS));
    if (both_overlap && !both_in_reset) begin
      if (epoch != 8'd1 && epoch != last_epoch + 8'd1)
        fail($sformatf("Ready has epoch %02h after both reset pins were low for less than %0.1f ns, expected 01 or %02h",
                       epoch, BOTH_RESET_NS, last_epoch + 8'd1));
    end else if (epoch != (both_in_reset ? 8'd1 : last_epoch + 8'd1))
      fail($sformatf("Ready has epoch %02h, expected %02h", epoch, both_in_reset ? 8'd1 : last_epoch + 8'd1));
    epoch_cleared = (epoch == 8'd1);

    // everything sent before it is void
    foreach (outstanding[i]) begin
      transactions[outstanding[i]].voided = 1'b1;
      voided.push_back(outstanding[i]);
    end
    outstanding.delete();
    request_queue.delete();
    foreach (fills[i]) voided_fills.push_back(fills[i]);
    fills.delete();
    foreach (tag_owner[i]) tag_owner[i] = -1;
    if (core_was_reset) groups.clear();
    core_was_reset = 1'b0;
    credits      = CREDITS;
    link_open    = 1'b0;
    ready_seen   = 1'b1;
    expect_ready = 1'b0;
    both_in_reset = 1'b0;
    both_overlap  = 1'b0;
    last_epoch   = epoch;
    ready_count++;
    if (auto_start) open_link(epoch);
  endfunction

  function automatic void open_link(logic [7:0] epoch);
    link_message message;
    message = new();
    message.id    = -1;
    message.beats = '{{2'b10, 6'd0, epoch}, 16'd0};
    start_queue.push_back(message);
    link_open = 1'b1;
    voided.delete();
  endfunction

  // Waits for the Ready that follows the last reset, which may have come
  // already
  task automatic wait_ready(input real timeout_ns);
    longint limit;
    limit = $time + longint'(timeout_ns);
    while (ready_count <= ready_count_at_reset) begin
      if ($time > limit) fail($sformatf("no Ready within %0.0f ns", timeout_ns));
      @(posedge link_in_clk);
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Both reset pins low together for at least BOTH_RESET_NS restart the
  // epoch count at 1. A shorter overlap may or may not clear it.
  localparam real BOTH_RESET_NS = 5.0;

  bit     both_in_reset = 1'b1;
  bit     both_overlap  = 1'b0;
  bit     epoch_cleared = 1'b0;
  realtime both_low_since;
  realtime last_overlap_ns = 0.0;
  bit     both_low      = 1'b1;

  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
  end

  always @(core_rst_n or link_rst_n) begin
    if (!core_rst_n && !link_rst_n) begin
      if (!both_low) both_low_since = $realtime;
      both_low = 1'b1;
    end else if (both_low) begin
      both_low        = 1'b0;
      last_overlap_ns = $realtime - both_low_since;
      if (last_overlap_ns >= BOTH_RESET_NS) both_in_reset = 1'b1;
      else both_overlap = 1'b1;
    end
  end

  initial both_low_since = 0.0;

  // Voids the controller's view: answers may still leave for a short grace
  // time while the queues are blocked, and none after it.
  function automatic void reset_begins();
    ready_count_at_reset = ready_count;
    reset_time   = $time;
    expect_ready = 1'b1;
    link_open    = 1'b0;
  endfunction

  // The group table copy is cleared at Ready, because answers checked in
  // the grace time still use the old one.
  task automatic assert_core_reset();
    reset_begins();
    core_rst_n = 1'b0;
    core_was_reset = 1'b1;
  endtask

  task automatic assert_link_reset();
    reset_begins();
    link_rst_n = 1'b0;
    miso_early_valid = 1'b0;
  endtask

  // =========================================================================
  // SPI master
  // =========================================================================

  initial begin
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // MISO must hold each bit from four link cycles after the rising edge
  // that sampled the bit before it, so it is also read 45 ns after that edge.
  logic miso_early;
  bit   miso_early_valid = 1'b0;

  task automatic spi_select();
    spi_cs_n = 1'b0;
    miso_early_valid = 1'b0;
    #(SPI_HALF);
  endtask

  task automatic spi_deselect();
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(4 * SPI_HALF);
  endtask

  // Mode 0: MOSI changes on falling sck, both sides sample on rising sck
  task automatic spi_shift(input logic [63:0] out_bits, input int count, output logic [63:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(SPI_HALF - 5.0);
      spi_sck = 1'b1;
      in_bits[i] = spi_miso;
      if (miso_early_valid && miso_early !== spi_miso)
        fail($sformatf("SPI: MISO changed later than four link cycles after the previous rising sck"));
      #(SPI_HALF);
      spi_sck = 1'b0;
      #5.0;
      miso_early       = spi_miso;
      miso_early_valid = 1'b1;
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_access(input bit read, input logic [6:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [7:0] status);
    logic [63:0] in_bits;
    spi_select();
    if (read) begin
      spi_shift({8'd0, read, address, 48'd0}, 56, in_bits);
      rdata  = in_bits[39:8];
      status = in_bits[7:0];
      if (in_bits[55:40] != 0) fail($sformatf("SPI read %02h: MISO not 0 in command or dummy byte (%04h)",
                                               address, in_bits[55:40]));
    end else begin
      spi_shift({16'd0, read, address, wdata, 8'd0}, 48, in_bits);
      rdata  = '0;
      status = in_bits[7:0];
      if (in_bits[47:8] != 0) fail($sformatf("SPI write %02h: MISO not 0 in command or data bytes (%010h)",
                                              address, in_bits[47:8]));
    end
    spi_deselect();
    note($sformatf("SPI %s %02h data %08h status %02h", read ? "read" : "write", address,
                   read ? rdata : wdata, status));
    if (read && status != SPI_OK && rdata != 0)
      fail($sformatf("SPI read %02h: data %08h with status %02h, expected zero", address, rdata, status));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data, input logic [7:0] expect_status);
    logic [31:0] unused;
    logic [7:0]  status;
    if ((address inside {[7'h10:7'h27]}) && outstanding.size() != 0)
      fail("bench: group table written with requests outstanding");
    spi_access(1'b0, address, data, unused, status);
    if (status != expect_status)
      fail($sformatf("SPI write %02h: status %02h, expected %02h", address, status, expect_status));
    if (status == SPI_OK && address inside {[7'h10:7'h1f]}) groups.master[address[3:0]] = data[3:0];
    if (status == SPI_OK && address inside {[7'h20:7'h27]}) groups.group[address[2:0]] = data;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data, input logic [7:0] expect_status);
    logic [7:0] status;
    spi_access(1'b1, address, '0, data, status);
    if (status != expect_status)
      fail($sformatf("SPI read %02h: status %02h, expected %02h", address, status, expect_status));
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    spi_read(address, data, SPI_OK);
    if ((data & mask) != (value & mask))
      fail($sformatf("SPI read %02h: %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

endmodule
