// ===========================================================================
// ref_model.sv : expected answers, table memory and SEC-DED codes
// ===========================================================================

package ref_model;

  // =========================================================================
  // Answer and register types
  // =========================================================================

  localparam logic [1:0] RESULT_GRANT = 2'b00;
  localparam logic [1:0] RESULT_DENY  = 2'b01;
  localparam logic [1:0] RESULT_FLUSH = 2'b10;

  localparam logic [2:0] REASON_NONE     = 3'd0;
  localparam logic [2:0] REASON_INVALID  = 3'd1;
  localparam logic [2:0] REASON_DISABLED = 3'd2;
  localparam logic [2:0] REASON_ERROR    = 3'd3;

  typedef struct packed {
    logic [1:0]  result;
    logic [2:0]  reason;
    logic [19:0] page;
  } answer_t;

  // Fill faults the table memory can apply
  localparam int FILL_CLEAN  = 0;
  localparam int FILL_SINGLE = 1;
  localparam int FILL_DOUBLE = 2;
  localparam int FILL_STATUS = 3;

  // SPI status bytes
  localparam logic [7:0] SPI_OK       = 8'h00;
  localparam logic [7:0] SPI_IN_RESET = 8'h01;
  localparam logic [7:0] SPI_BAD      = 8'h02;

  // Register addresses and the ID of revision 03h
  localparam logic [6:0]  REGISTER_ID          = 7'h00;
  localparam logic [6:0]  REGISTER_ECC_COUNT   = 7'h03;
  localparam logic [6:0]  REGISTER_UPSET_COUNT = 7'h04;
  localparam logic [31:0] CHIP_ID              = 32'h4553_4e03;

  function automatic answer_t grant(logic [19:0] page);
    return '{result: RESULT_GRANT, reason: REASON_NONE, page: page};
  endfunction

  function automatic answer_t deny(logic [2:0] reason);
    return '{result: RESULT_DENY, reason: reason, page: 20'd0};
  endfunction

  function automatic answer_t flush_done();
    return '{result: RESULT_FLUSH, reason: REASON_NONE, page: 20'd0};
  endfunction

  function automatic string answer_text(answer_t answer);
    case (answer.result)
      RESULT_GRANT: return $sformatf("grant page %05h", answer.page);
      RESULT_DENY:  return $sformatf("deny reason %0d", answer.reason);
      RESULT_FLUSH: return "flush done";
      default:      return $sformatf("result 11 reason %0d page %05h", answer.reason, answer.page);
    endcase
  endfunction

  // =========================================================================
  // SEC-DED codes
  // =========================================================================

  // Position (counting from 1) of data bit j among the non-powers of two
  function automatic int data_position(int j);
    int count;
    count = -1;
    for (int position = 1; position < 256; position++) begin
      if ((position & (position - 1)) != 0) begin
        count++;
        if (count == j) return position;
      end
    end
    return -1;
  endfunction

  function automatic int check_count(int k);
    int highest;
    int count;
    highest = data_position(k - 1);
    count   = 0;
    while ((1 << count) < highest) count++;
    return count;
  endfunction

  // Codeword {overall, checks, data} in the low k + check_count(k) + 1 bits
  function automatic logic [71:0] secded_encode(logic [63:0] data, int k);
    int          checks;
    logic [7:0]  check;
    logic        overall;
    logic [71:0] codeword;
    checks = check_count(k);
    check  = '0;
    for (int j = 0; j < k; j++) begin
      int position;
      position = data_position(j);
      for (int i = 0; i < checks; i++) begin
        if (position[i]) check[i] ^= data[j];
      end
    end
    overall = 1'b0;
    for (int j = 0; j < k; j++) overall ^= data[j];
    for (int i = 0; i < checks; i++) overall ^= check[i];
    codeword = '0;
    for (int j = 0; j < k; j++) codeword[j] = data[j];
    for (int i = 0; i < checks; i++) codeword[k + i] = check[i];
    codeword[k + checks] = overall;
    return codeword;
  endfunction

  localparam int ECC_CLEAN         = 0;
  localparam int ECC_CORRECTED     = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  function automatic int secded_decode(logic [71:0] codeword, int k, output logic [63:0] data);
    int          checks;
    int          syndrome;
    logic        parity;
    logic [71:0] recoded;
    checks   = check_count(k);
    data     = '0;
    for (int j = 0; j < k; j++) data[j] = codeword[j];
    recoded  = secded_encode(data, k);
    syndrome = 0;
    for (int i = 0; i < checks; i++) begin
      if (recoded[k + i] != codeword[k + i]) syndrome |= (1 << i);
    end
    parity = 1'b0;
    for (int b = 0; b <= k + checks; b++) parity ^= codeword[b];
    if (syndrome == 0 && !parity) return ECC_CLEAN;
    if (!parity) return ECC_UNCORRECTABLE;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return ECC_CORRECTED;
    for (int j = 0; j < k; j++) begin
      if (data_position(j) == syndrome) begin
        data[j] = ~data[j];
        return ECC_CORRECTED;
      end
    end
    return ECC_UNCORRECTABLE;
  endfunction

  function automatic logic [71:0] ecc72_encode(logic [63:0] data);
    return secded_encode(data, 64);
  endfunction

  function automatic logic [44:0] ecc45_encode(logic [37:0] data);
    logic [71:0] codeword;
    codeword = secded_encode({26'd0, data}, 38);
    return codeword[44:0];
  endfunction

  function automatic logic [13:0] ecc14_encode(logic [8:0] data);
    logic [71:0] codeword;
    codeword = secded_encode({55'd0, data}, 9);
    return codeword[13:0];
  endfunction

  // Known values and random single and double errors, for all three codes.
  // Returns an empty string when the encoders and decoders agree.
  function automatic string secded_self_test();
    int          widths [3];
    int          lengths[3];
    logic [63:0] data;
    logic [63:0] decoded;
    logic [71:0] codeword;
    logic [71:0] damaged;
    widths  = '{64, 38, 9};
    lengths = '{72, 45, 14};

    // data bit 0 sits at position 3, so it sets c[0], c[1] and the parity
    if (ecc14_encode(9'h001) != 14'b1_0011_000000001) return "ecc14_encode(001h) wrong";
    if (ecc72_encode(64'd0) != 72'd0) return "ecc72_encode(0) not zero";

    for (int code = 0; code < 3; code++) begin
      int k;
      int n;
      k = widths[code];
      n = lengths[code];
      if (check_count(k) + k + 1 != n) return $sformatf("(%0d,%0d) code has wrong length", n, k);
      for (int trial = 0; trial < 4; trial++) begin
        data = {$urandom, $urandom};
        if (k < 64) data &= (64'd1 << k) - 1;
        codeword = secded_encode(data, k);
        if (secded_decode(codeword, k, decoded) != ECC_CLEAN || decoded != data)
          return $sformatf("(%0d,%0d) clean word not clean", n, k);
        for (int b = 0; b < n; b++) begin
          damaged = codeword;
          damaged[b] = ~damaged[b];
          if (secded_decode(damaged, k, decoded) != ECC_CORRECTED || decoded != data)
            return $sformatf("(%0d,%0d) single error at bit %0d not corrected", n, k, b);
          for (int c = b + 1; c < n; c += 7) begin
            damaged[c] = ~damaged[c];
            if (secded_decode(damaged, k, decoded) != ECC_UNCORRECTABLE)
              return $sformatf("(%0d,%0d) double error at bits %0d, %0d not flagged", n, k, b, c);
            damaged[c] = ~damaged[c];
          end
        end
      end
    end
    return "";
  endfunction

  // =========================================================================
  // Table memory
  // =========================================================================

  // Every store makes a new revision. A request may see any revision from
  // the one current when it was sent onwards, because a flush only orders
  // requests sent after it.
  typedef struct {
    int           version;
    logic [127:0] value;
  } revision_t;

  class table_memory;
    int        version;
    revision_t lines[logic [27:0]][$];
    revision_t words[logic [28:0]][$];

    function new();
      version = 0;
    endfunction

    function automatic void write_line(logic [31:0] address, logic [127:0] value);
      version++;
      lines[address[31:4]].push_back('{version: version, value: value});
    endfunction

    function automatic void write_word(logic [31:0] address, logic [63:0] value);
      version++;
      words[address[31:3]].push_back('{version: version, value: {64'd0, value}});
    endfunction

    function automatic logic [127:0] line(logic [31:0] address);
      if (!lines.exists(address[31:4])) return '0;
      return lines[address[31:4]][$].value;
    endfunction

    function automatic logic [63:0] word(logic [31:0] address);
      logic [127:0] value;
      if (!words.exists(address[31:3])) return '0;
      value = words[address[31:3]][$].value;
      return value[63:0];
    endfunction

    // Values a reader may see from version 'since' onwards
    function automatic void line_values(logic [31:0] address, int since, ref logic [127:0] values[$]);
      logic [27:0] key;
      key = address[31:4];
      values.delete();
      values.push_back('0);
      if (!lines.exists(key)) return;
      foreach (lines[key][i]) begin
        if (lines[key][i].version <= since) values[0] = lines[key][i].value;
        else values.push_back(lines[key][i].value);
      end
    endfunction

    function automatic void word_values(logic [31:0] address, int since, ref logic [63:0] values[$]);
      logic [28:0]  key;
      logic [127:0] value;
      key = address[31:3];
      values.delete();
      values.push_back('0);
      if (!words.exists(key)) return;
      foreach (words[key][i]) begin
        value = words[key][i].value;
        if (words[key][i].version <= since) values[0] = value[63:0];
        else values.push_back(value[63:0]);
      end
    endfunction
  endclass

  // =========================================================================
  // Table walk
  // =========================================================================

  function automatic logic [31:0] line_address(logic [19:0] base, logic [19:0] page);
    return {base, 12'd0} + {15'd0, page[19:7], 4'd0};
  endfunction

  function automatic logic [31:0] first_address(logic [19:0] base, logic [19:0] page);
    return {base, 12'd0} + {19'd0, page[19:10], 3'd0};
  endfunction

  function automatic logic [31:0] second_address(logic [63:0] first, logic [19:0] page);
    return {first[31:12], 12'd0} + {19'd0, page[9:0], 3'd0};
  endfunction

  function automatic answer_t vector_answer(logic [127:0] line, logic [19:0] page);
    return line[page[6:0]] ? grant(page) : deny(REASON_NONE);
  endfunction

  function automatic answer_t table_answer(logic [63:0] first, logic [63:0] second, logic write);
    if (!first[0] || !second[0]) return deny(REASON_INVALID);
    if (write ? !second[2] : !second[1]) return deny(REASON_NONE);
    return grant(second[31:12]);
  endfunction

  // Group table registers as the controller last wrote them
  class group_table;
    logic [3:0]  master[16];
    logic [31:0] group[8];

    function new();
      clear();
    endfunction

    function automatic void clear();
      foreach (master[i]) master[i] = '0;
      foreach (group[i]) group[i] = '0;
    endfunction

    function automatic bit enabled(logic [3:0] id);
      return master[id][3];
    endfunction

    function automatic logic [2:0] group_of(logic [3:0] id);
      return master[id][2:0];
    endfunction

    function automatic bit table_mode(logic [3:0] id);
      return group[master[id][2:0]][31];
    endfunction

    function automatic logic [19:0] base(logic [3:0] id);
      return group[master[id][2:0]][19:0];
    endfunction
  endclass

  // =========================================================================
  // Error counters
  // =========================================================================

  localparam int COUNTER_KEEP  = 0;
  localparam int COUNTER_READ  = 1;
  localparam int COUNTER_WRITE = 2;

  // ECC_COUNT and UPSET_COUNT as revisions 02h and 03h hold them. A read returns
  // the value before its edge and keeps the events of that edge; a write
  // drops them.
  class error_counters;
    logic [15:0] corrected;
    logic [15:0] failed;
    logic [15:0] upsets;

    function new();
      clear();
    endfunction

    function automatic void clear();
      corrected = '0;
      failed    = '0;
      upsets    = '0;
    endfunction

    static function automatic logic [15:0] add(logic [15:0] count, int events);
      return (int'(count) + events > 16'hffff) ? 16'hffff : 16'(int'(count) + events);
    endfunction

    function automatic logic [31:0] ecc_value();
      return {failed, corrected};
    endfunction

    function automatic logic [31:0] upset_value();
      return {16'd0, upsets};
    endfunction

    // One core clock edge with the access made at it, if any, and the
    // events counted at it
    function automatic void ecc_edge(int access, int new_corrected, int new_failed);
      if (access != COUNTER_KEEP) begin
        corrected = '0;
        failed    = '0;
      end
      if (access == COUNTER_WRITE) return;
      corrected = add(corrected, new_corrected);
      failed    = add(failed, new_failed);
    endfunction

    function automatic void upset_edge(int access, int new_upsets);
      if (access != COUNTER_KEEP) upsets = '0;
      if (access == COUNTER_WRITE) return;
      upsets = add(upsets, new_upsets);
    endfunction

    // A read whose edge is not known: it returns part of what was counted
    // and leaves the rest. Returns an empty string when it could have.
    function automatic string take_ecc(logic [31:0] value);
      if (value[15:0] > corrected || value[31:16] > failed)
        return $sformatf("ECC_COUNT read %08h, but only %08h was counted and not yet read", value, ecc_value());
      corrected -= value[15:0];
      failed    -= value[31:16];
      return "";
    endfunction

    function automatic string take_upsets(logic [31:0] value);
      if (value[31:16] != 0 || value[15:0] > upsets)
        return $sformatf("UPSET_COUNT read %08h, but only %08h was counted and not yet read", value,
                         upset_value());
      upsets -= value[15:0];
      return "";
    endfunction
  endclass

  // Every answer a request may get, given the memory revisions since it was sent
  function automatic void expected_answers(group_table groups, table_memory memory, logic [3:0] id,
                                           logic [19:0] page, logic write, int since,
                                           ref answer_t answers[$]);
    logic [127:0] lines[$];
    logic [63:0]  firsts[$];
    logic [63:0]  seconds[$];
    answers.delete();
    if (!groups.enabled(id)) begin
      answers.push_back(deny(REASON_DISABLED));
      return;
    end
    if (!groups.table_mode(id)) begin
      memory.line_values(line_address(groups.base(id), page), since, lines);
      foreach (lines[i]) add_unique(answers, vector_answer(lines[i], page));
      return;
    end
    memory.word_values(first_address(groups.base(id), page), since, firsts);
    foreach (firsts[i]) begin
      if (!firsts[i][0]) begin
        add_unique(answers, deny(REASON_INVALID));
      end else begin
        memory.word_values(second_address(firsts[i], page), since, seconds);
        foreach (seconds[j]) add_unique(answers, table_answer(firsts[i], seconds[j], write));
      end
    end
  endfunction

  // Every table address a request may fetch
  function automatic void fetch_addresses(group_table groups, table_memory memory, logic [3:0] id,
                                          logic [19:0] page, int since, ref logic [31:0] addresses[$]);
    logic [63:0] firsts[$];
    addresses.delete();
    if (!groups.enabled(id)) return;
    if (!groups.table_mode(id)) begin
      addresses.push_back(line_address(groups.base(id), page));
      return;
    end
    addresses.push_back(first_address(groups.base(id), page));
    memory.word_values(first_address(groups.base(id), page), since, firsts);
    foreach (firsts[i]) begin
      if (firsts[i][0]) addresses.push_back(second_address(firsts[i], page));
    end
  endfunction

  function automatic void add_unique(ref answer_t answers[$], input answer_t answer);
    foreach (answers[i]) if (answers[i] == answer) return;
    answers.push_back(answer);
  endfunction

endpackage
