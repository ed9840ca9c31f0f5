// Transaction-level reference model of the LSU, used by the testbench scoreboard

package lsu_ref_pkg;

  localparam logic [31:0] TCM_BASE = 32'h2000_0000;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int HIT_LATENCY = 4;

  typedef struct {
    logic [31:0] addr;
    bit we;
    logic [7:0] be;
    logic [63:0] wdata;
    int unsigned gap;
    int unsigned corrupt;
    int unsigned seq;
    longint accept_cycle;
  } lsu_req;

  typedef struct {
    logic [31:0] addr;
    logic [7:0] strb;
    logic [63:0] data;
    int unsigned seq;
    bit optional;
  } lsu_write;

  typedef struct {
    logic [31:0] addr;
    bit first_error;
    bit any_error;
  } lsu_fill;

  typedef enum int {WORD_UNSET, WORD_GOOD, WORD_SINGLE, WORD_DOUBLE} lsu_word;

  // what the model knows of a line being in the cache
  typedef enum int {LINE_ABSENT, LINE_MAYBE, LINE_PRESENT} lsu_residency;

  typedef struct {
    lsu_residency residency;
    lsu_word tag_state;
    lsu_word word[8];
  } lsu_line;

  function automatic bit is_tcm(logic [31:0] addr);
    return addr[31:12] == TCM_BASE[31:12];
  endfunction

  function automatic logic [63:0] byte_mask(logic [7:0] be);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = {8{be[i]}};
    return mask;
  endfunction

  // splitmix64, for memory contents and test data
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class lsu_rand;
    logic [63:0] state;

    function new(int unsigned seed);
      state = mix64({32'h5EED_0000, seed});
    endfunction

    function logic [63:0] next64();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return int'(next64() % 64'(n));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class lsu_model;
    int unsigned seed;

    // memory behind AXI and the architectural image that loads must return
    logic [63:0] memory[int unsigned];
    logic [63:0] image[int unsigned];
    logic [7:0] unknown[int unsigned];

    // TCM: state of each 32-bit word
    lsu_word tcm_word[1024];

    // cache lines by addr[31:5], grouped by set; injected errors in the tag fields of invalid ways
    lsu_line lines[int unsigned];
    int unsigned set_lines[SETS][$];
    lsu_word invalid_tags[SETS][$];

    // Replacement: the line in each way and the pseudo-LRU tree of every set. A set is followed
    // from reset until an event that the model cannot place (a background invalidation, an
    // injection taken by a tag repair) makes it unknown, and then its victims are not predicted.
    bit set_known[SETS];
    bit way_valid[SETS][WAYS];
    bit way_failed[SETS][WAYS];
    int unsigned way_line[SETS][WAYS];
    logic [2:0] plru[SETS];
    int unsigned tree_victims;

    // requests accepted and not yet answered
    lsu_req open[$];

    // write-throughs expected on AXI, in acceptance order
    lsu_write writes[$];
    int unsigned writes_unanswered;

    // fills seen on AXI and not yet matched to a request
    lsu_fill fills[$];

    // armed injections: 0 none, 1 single, 2 double; a response bit, or -1
    int unsigned inject_data;
    int unsigned inject_tag;
    int unsigned inject_tcm;
    int inject_response_bit;

    // lockstep
    bit mismatched;
    int unsigned mismatch_seq;
    lsu_req retired[$];
    lsu_req failed_tcm[$];

    // events seen at the fault outputs and in the counters
    int unsigned correctable_events;
    int unsigned uncorrectable_events;
    int unsigned corrected_count;
    int unsigned recovered_count;
    int unsigned uncorrectable_count;
    int unsigned uncorrectable_slack;
    int unsigned fill_error_count;
    int unsigned write_error_count;
    longint last_correctable_cycle;
    longint last_uncorrectable_cycle;

    // statistics and checking state
    int unsigned responses;
    int unsigned load_hits;
    int unsigned load_misses;
    int unsigned exact_latency_checks;
    longint last_stop_response;
    bit repeated;
    bit relaxed_errors;
    bit check_latency;

    function new();
      configure(1);
    endfunction

    function void configure(int unsigned new_seed);
      seed = new_seed;
      memory.delete();
      image.delete();
      unknown.delete();
      foreach (tcm_word[i])
        tcm_word[i] = WORD_UNSET;
      clear_cache();
      open.delete();
      writes.delete();
      writes_unanswered = 0;
      fills.delete();
      inject_data = 0;
      inject_tag = 0;
      inject_tcm = 0;
      inject_response_bit = -1;
      mismatched = 0;
      mismatch_seq = 0;
      retired.delete();
      clear_counts();
      responses = 0;
      load_hits = 0;
      load_misses = 0;
      exact_latency_checks = 0;
      tree_victims = 0;
      last_stop_response = 0;
      relaxed_errors = 0;
      check_latency = 1;
    endfunction

    function void clear_counts();
      correctable_events = 0;
      uncorrectable_events = 0;
      corrected_count = 0;
      recovered_count = 0;
      uncorrectable_count = 0;
      uncorrectable_slack = 0;
      fill_error_count = 0;
      write_error_count = 0;
      last_correctable_cycle = -1;
      last_uncorrectable_cycle = -1;
    endfunction

    function void clear_cache();
      lines.delete();
      for (int s = 0; s < SETS; s++) begin
        set_lines[s].delete();
        invalid_tags[s].delete();
        set_known[s] = 1;
        plru[s] = 3'b000;
        for (int w = 0; w < WAYS; w++) begin
          way_valid[s][w] = 0;
          way_failed[s][w] = 0;
          way_line[s][w] = 0;
        end
      end
    endfunction

    function void forget_ways();
      for (int s = 0; s < SETS; s++)
        set_known[s] = 0;
    endfunction

    function int way_of(int unsigned key);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[key[5:0]][w] && way_line[key[5:0]][w] == key)
          return w;
      return -1;
    endfunction

    // bit 0 picks the pair, bit 1 ways 0 and 1, bit 2 ways 2 and 3; a touch points them away
    function void touch(int unsigned set, int unsigned way);
      plru[set][0] = !way[1];
      if (way[1])
        plru[set][2] = !way[0];
      else
        plru[set][1] = !way[0];
    endfunction

    function int unsigned choose_victim(int unsigned set);
      for (int w = 0; w < WAYS; w++)
        if (way_failed[set][w])
          return w;
      for (int w = 0; w < WAYS; w++)
        if (!way_valid[set][w])
          return w;
      tree_victims++;
      return plru[set][0] ? {1'b1, plru[set][2]} : {1'b0, plru[set][1]};
    endfunction

    //----------------------------------------------------------------------------------------------
    // memory

    function logic [63:0] initial_word(logic [31:0] addr);
      return mix64({seed, addr[31:3], 3'b000});
    endfunction

    function logic [63:0] memory_read(logic [31:0] addr);
      int unsigned key;
      key = addr[31:3];
      if (memory.exists(key))
        return memory[key];
      return initial_word(addr);
    endfunction

    function logic [63:0] image_read(logic [31:0] addr);
      int unsigned key;
      key = addr[31:3];
      if (image.exists(key))
        return image[key];
      if (is_tcm(addr))
        return '0;
      return initial_word(addr);
    endfunction

    function logic [7:0] unknown_bytes(logic [31:0] addr);
      int unsigned key;
      key = addr[31:3];
      if (unknown.exists(key))
        return unknown[key];
      return '0;
    endfunction

    function void image_write(logic [31:0] addr, logic [7:0] be, logic [63:0] data);
      int unsigned key;
      logic [63:0] mask;
      key = addr[31:3];
      mask = byte_mask(be);
      image[key] = (image_read(addr) & ~mask) | (data & mask);
      if (unknown.exists(key))
        unknown[key] = unknown[key] & ~be;
    endfunction

    function void mark_unknown(logic [31:0] addr, logic [7:0] be);
      int unsigned key;
      key = addr[31:3];
      unknown[key] = unknown_bytes(addr) | be;
    endfunction

    //----------------------------------------------------------------------------------------------
    // AXI events

    // a fill may start only when every store accepted before the missing request has been
    // written or retired
    function string fill_issued(logic [31:0] addr, bit first_error, bit any_error, longint cycle);
      lsu_fill fill;
      int unsigned oldest;
      oldest = oldest_open_seq(addr);
      foreach (writes[i])
        if (!writes[i].optional && writes[i].seq < oldest)
          return $sformatf("AXI fill of %h started before the write-through of older store %0d to %h",
                           addr, writes[i].seq, writes[i].addr);
      fill.addr = addr;
      fill.first_error = first_error;
      fill.any_error = any_error;
      fills.push_back(fill);
      return "";
    endfunction

    function int unsigned oldest_open_seq(logic [31:0] addr);
      foreach (open[i])
        if (open[i].addr[31:5] == addr[31:5])
          return open[i].seq;
      return 32'hFFFF_FFFF;
    endfunction

    // write-throughs leave in acceptance order; after a mismatch some of them may be missing
    function string write_through(logic [31:0] addr, logic [7:0] strb, logic [63:0] data, longint cycle);
      logic [63:0] mask;
      int unsigned key;
      for (int i = 0; i < writes.size(); i++) begin
        lsu_write expected;
        expected = writes[i];
        if (expected.optional && expected.addr[31:3] != addr[31:3])
          continue;
        mask = byte_mask(strb);
        if (expected.addr[31:3] != addr[31:3] || strb != expected.strb || (data & mask) != (expected.data & mask))
          return $sformatf("AXI write-through to %h strobes %h data %h, expected store %0d to %h strobes %h data %h",
                           addr, strb, data, expected.seq, expected.addr, expected.strb, expected.data);
        for (int j = 0; j <= i; j++)
          void'(writes.pop_front());
        key = addr[31:3];
        memory[key] = (memory_read(addr) & ~mask) | (data & mask);
        writes_unanswered++;
        return "";
      end
      return $sformatf("AXI write-through to %h strobes %h data %h matches no store that may write", addr, strb, data);
    endfunction

    function void write_response(bit error, longint cycle);
      if (writes_unanswered != 0)
        writes_unanswered--;
      if (error)
        write_error_count++;
    endfunction

    function int unsigned writes_open();
      int unsigned count;
      count = writes_unanswered;
      foreach (writes[i])
        if (!writes[i].optional)
          count++;
      return count;
    endfunction

    function bit next_is_load();
      return open.size() != 0 && !open[0].we;
    endfunction

    function int unsigned outstanding();
      return open.size();
    endfunction

    //----------------------------------------------------------------------------------------------
    // requests

    function void accept(lsu_req r, longint cycle);
      if (r.corrupt != 0 && !mismatched)
        lockstep_mismatch(r.seq);
      if (mismatched && r.we)
        retired.push_back(r);
      open.push_back(r);
      if (r.we && !is_tcm(r.addr) && !mismatched) begin
        lsu_write w;
        w.addr = {r.addr[31:3], 3'b000};
        w.strb = r.be;
        w.data = r.wdata;
        w.seq = r.seq;
        w.optional = 0;
        writes.push_back(w);
      end
    endfunction

    // Stores older than the mismatch may or may not have been written when it retires them, so
    // their bytes become unknown and their write-throughs optional.
    function void lockstep_mismatch(int unsigned seq);
      mismatched = 1;
      mismatch_seq = seq;
      foreach (writes[i]) begin
        writes[i].optional = 1;
        mark_unknown(writes[i].addr, writes[i].strb);
      end
      foreach (open[i])
        if (open[i].we)
          open[i].corrupt = 100;
    endfunction

    // stores of recent cycles may still be held, or already written, when the mismatch is seen
    function void mismatch_recent_stores(lsu_req recent[$]);
      foreach (recent[i])
        if (recent[i].we)
          mark_unknown(recent[i].addr, recent[i].be);
    endfunction

    function bit store_takes_effect(lsu_req r);
      if (r.corrupt == 100) begin
        mark_unknown(r.addr, r.be);
        return 0;
      end
      if (mismatched && r.seq >= mismatch_seq)
        return 0;
      return 1;
    endfunction

    // bytes of stores retired after the mismatch can still reach a load that matched them while held
    function logic [7:0] retired_bytes(lsu_req r);
      logic [7:0] bytes;
      bytes = '0;
      foreach (retired[i])
        if (retired[i].addr[31:3] == r.addr[31:3] && retired[i].seq < r.seq
            && r.accept_cycle <= retired[i].accept_cycle + 4)
          bytes |= retired[i].be;
      return bytes;
    endfunction

    //----------------------------------------------------------------------------------------------
    // responses, in acceptance order

    function string response(logic [63:0] rdata, logic err, longint cycle);
      lsu_req r;
      logic [63:0] expected;
      logic [7:0] checked;
      logic expected_err;
      bit err_known;
      bit stopped;
      bit exact;
      string problem;
      if (open.size() == 0)
        return $sformatf("m_rsp with no request open (data %h err %b)", rdata, err);
      r = open.pop_front();
      responses++;
      problem = "";
      stopped = 0;
      repeated = 0;
      if (is_tcm(r.addr))
        tcm_access(r, cycle, expected, checked, expected_err, err_known);
      else
        cache_access(r, cycle, expected, checked, expected_err, err_known, stopped, problem);
      if (problem != "")
        return problem;

      // hits and TCM accesses not cancelled behind a stopped request answer at edge 4
      exact = !stopped && r.accept_cycle > last_stop_response;
      if (stopped)
        last_stop_response = cycle;
      if (exact && check_latency) begin
        exact_latency_checks++;
        if (cycle - r.accept_cycle != HIT_LATENCY)
          return $sformatf("%s %0d at %h accepted at cycle %0d answered after %0d cycles, expected %0d",
                           r.we ? "store" : "load", r.seq, r.addr, r.accept_cycle, cycle - r.accept_cycle,
                           HIT_LATENCY);
      end
      if (!exact && cycle - r.accept_cycle < HIT_LATENCY)
        return $sformatf("%s %0d at %h answered %0d cycles after acceptance", r.we ? "store" : "load", r.seq, r.addr,
                         cycle - r.accept_cycle);
      if (repeated && cycle - r.accept_cycle <= HIT_LATENCY)
        return $sformatf("%s %0d at %h met an uncorrectable tag but was answered %0d cycles after acceptance, without its repeat",
                         r.we ? "store" : "load", r.seq, r.addr, cycle - r.accept_cycle);

      if (r.we || (err_known && expected_err)) begin
        expected = '0;
        checked = 8'hFF;
      end
      if (inject_response_bit >= 0) begin
        if (inject_response_bit < 64)
          expected[inject_response_bit] = !expected[inject_response_bit];
        if (inject_response_bit < 78) begin
          uncorrectable_events++;
          uncorrectable_count++;
        end
        inject_response_bit = -1;
      end
      if (err_known && err !== expected_err)
        return $sformatf("m_rsp_err %b for %s %0d at %h be %h, expected %b", err, r.we ? "store" : "load", r.seq,
                         r.addr, r.be, expected_err);
      if (!err_known && err === 1'b1)
        checked = 8'hFF;
      if (!err_known && err === 1'b1)
        expected = '0;
      begin
        logic [63:0] mask;
        mask = byte_mask(checked);
        if ((rdata & mask) !== (expected & mask))
          return $sformatf("%s %0d at %h be %h returned %h, expected %h (bytes checked %h)",
                           r.we ? "store" : "load", r.seq, r.addr, r.be, rdata, expected, checked);
      end
      return "";
    endfunction

    function void count_pass(bit corrected, bit recovered, longint cycle);
      if (corrected)
        corrected_count++;
      if (recovered)
        recovered_count++;
      if (corrected || recovered) begin
        correctable_events++;
        last_correctable_cycle = cycle;
      end
    endfunction

    //----------------------------------------------------------------------------------------------
    // TCM

    function int unsigned tcm_index(logic [31:0] addr, int half);
      return {addr[11:3], 1'b0} + half;
    endfunction

    function void tcm_access(lsu_req r, longint cycle, output logic [63:0] expected, output logic [7:0] checked,
                             output logic expected_err, output bit err_known);
      lsu_word state[2];
      bit used[2];
      bit corrected;
      bit bad;
      bit window;
      expected = image_read(r.addr);
      checked = r.be & ~unknown_bytes(r.addr) & ~retired_bytes(r);
      expected_err = 0;
      err_known = 1;
      corrected = 0;
      bad = 0;
      for (int h = 0; h < 2; h++) begin
        state[h] = tcm_word[tcm_index(r.addr, h)];
        if (r.we)
          used[h] = r.be[4*h +: 4] != 4'h0 && r.be[4*h +: 4] != 4'hF;
        else
          used[h] = r.be[4*h +: 4] != 4'h0;
        if (!used[h])
          continue;
        case (state[h])
          WORD_UNSET: begin
            if (!r.we)
              checked[4*h +: 4] = 4'h0;
            err_known = 0;
          end
          WORD_SINGLE: corrected = 1;
          WORD_DOUBLE: bad = 1;
          default: ;
        endcase
      end
      // a load soon after a TCM store that failed may get its held bytes or m_rsp_err
      window = 0;
      if (!r.we)
        foreach (failed_tcm[i])
          if (failed_tcm[i].addr[31:3] == r.addr[31:3] && r.seq > failed_tcm[i].seq
              && r.accept_cycle <= failed_tcm[i].accept_cycle + 12
              && (failed_tcm[i].be & r.be) != 8'h00) begin
            err_known = 0;
            window = 1;
            checked &= ~failed_tcm[i].be;
          end
      if (bad && window) begin
        uncorrectable_slack++;
      end else if (bad && !relaxed_errors) begin
        expected_err = 1;
        uncorrectable_events++;
        uncorrectable_count++;
        if (last_uncorrectable_cycle < 0)
          last_uncorrectable_cycle = cycle;
      end
      count_pass(corrected, 0, cycle);
      if (r.we && bad)
        failed_tcm.push_back(r);
      if (!r.we || bad)
        return;

      // a store: whole words are written fresh, a word covered in part is merged with the corrected old word
      if (!store_takes_effect(r))
        return;
      image_write(r.addr, r.be, r.wdata);
      for (int h = 0; h < 2; h++) begin
        if (r.be[4*h +: 4] == 4'h0)
          continue;
        if (state[h] == WORD_UNSET && used[h]) begin
          mark_unknown(r.addr, 8'hF << (4 * h));
          continue;
        end
        tcm_word[tcm_index(r.addr, h)] = WORD_GOOD;
      end
      if (inject_tcm != 0) begin
        for (int h = 0; h < 2; h++)
          if (r.be[4*h +: 4] != 4'h0) begin
            if (tcm_word[tcm_index(r.addr, h)] != WORD_UNSET)
              tcm_word[tcm_index(r.addr, h)] = inject_tcm == 1 ? WORD_SINGLE : WORD_DOUBLE;
            inject_tcm = 0;
            break;
          end
      end
    endfunction

    //----------------------------------------------------------------------------------------------
    // cache

    function int unsigned line_key(logic [31:0] addr);
      return addr[31:5];
    endfunction

    function lsu_residency residency(logic [31:0] addr);
      int unsigned key;
      key = line_key(addr);
      if (!lines.exists(key))
        return LINE_ABSENT;
      return lines[key].residency;
    endfunction

    function void ensure_line(logic [31:0] addr);
      int unsigned key;
      lsu_line line;
      key = line_key(addr);
      if (lines.exists(key))
        return;
      line.residency = LINE_ABSENT;
      line.tag_state = WORD_GOOD;
      for (int i = 0; i < 8; i++)
        line.word[i] = WORD_GOOD;
      lines[key] = line;
      set_lines[addr[10:5]].push_back(key);
    endfunction

    // lines that are or may be valid in a set; below four, a fill takes an invalid way
    function int unsigned ways_in_use(int unsigned set);
      int unsigned count;
      count = 0;
      foreach (set_lines[set][i])
        if (lines[set_lines[set][i]].residency != LINE_ABSENT)
          count++;
      return count + invalid_tags[set].size();
    endfunction

    function void evict_unknown(int unsigned set, int unsigned keep);
      foreach (set_lines[set][i])
        if (set_lines[set][i] != keep && lines[set_lines[set][i]].residency == LINE_PRESENT)
          lines[set_lines[set][i]].residency = LINE_MAYBE;
    endfunction

    function void invalidate_line(int unsigned key);
      int way;
      way = way_of(key);
      if (way >= 0)
        way_valid[key[5:0]][way] = 0;
      if (inject_tag != 0)
        set_known[key[5:0]] = 0;
      lines[key].residency = LINE_ABSENT;
      lines[key].tag_state = WORD_GOOD;
      take_tag_injection(key);
    endfunction

    // a tag write of an invalid way keeps an injected error in that way's field
    function void take_tag_injection(int unsigned key);
      if (inject_tag == 0)
        return;
      if (lines[key].residency == LINE_ABSENT)
        invalid_tags[key[5:0]].push_back(inject_tag == 1 ? WORD_SINGLE : WORD_DOUBLE);
      else
        lines[key].tag_state = inject_tag == 1 ? WORD_SINGLE : WORD_DOUBLE;
      inject_tag = 0;
    endfunction

    function void take_data_injection(int unsigned key, int unsigned dw, logic [7:0] be);
      if (inject_data == 0)
        return;
      for (int h = 0; h < 2; h++)
        if (be[4*h +: 4] != 4'h0) begin
          lines[key].word[2 * dw + h] = inject_data == 1 ? WORD_SINGLE : WORD_DOUBLE;
          inject_data = 0;
          return;
        end
    endfunction

    // tag fields of the set as every access reads them
    function void read_tags(int unsigned set, output bit corrected, output bit failed);
      corrected = 0;
      failed = 0;
      foreach (set_lines[set][i]) begin
        int unsigned key;
        key = set_lines[set][i];
        if (lines[key].residency == LINE_ABSENT)
          continue;
        if (lines[key].tag_state == WORD_SINGLE)
          corrected = 1;
        else if (lines[key].tag_state == WORD_DOUBLE)
          failed = 1;
      end
      foreach (invalid_tags[set][i])
        if (invalid_tags[set][i] == WORD_SINGLE)
          corrected = 1;
        else
          failed = 1;
    endfunction

    // failing tag fields are written invalid, with correct check bits
    function void clear_failed_tags(int unsigned set);
      lsu_word kept[$];
      if (inject_tag != 0)
        set_known[set] = 0;
      for (int w = 0; w < WAYS; w++)
        if (way_failed[set][w]) begin
          way_failed[set][w] = 0;
          way_valid[set][w] = 0;
        end
      foreach (set_lines[set][i]) begin
        int unsigned key;
        key = set_lines[set][i];
        if (lines[key].residency != LINE_ABSENT && lines[key].tag_state == WORD_DOUBLE)
          invalidate_line(key);
      end
      foreach (invalid_tags[set][i])
        if (invalid_tags[set][i] != WORD_DOUBLE)
          kept.push_back(invalid_tags[set][i]);
      invalid_tags[set] = kept;
    endfunction

    function void cache_access(lsu_req r, longint cycle, output logic [63:0] expected, output logic [7:0] checked,
                               output logic expected_err, output bit err_known, output bit stopped,
                               output string problem);
      int unsigned set;
      int unsigned key;
      int unsigned dw;
      bit used[2];
      bit corrected;
      bit failed;
      bit double_word;
      bit missed;
      set = r.addr[10:5];
      key = line_key(r.addr);
      dw = r.addr[4:3];
      ensure_line(r.addr);
      expected = image_read(r.addr);
      checked = r.be & ~unknown_bytes(r.addr) & ~retired_bytes(r);
      expected_err = 0;
      err_known = 1;
      stopped = 0;
      problem = "";
      for (int h = 0; h < 2; h++)
        if (r.we)
          used[h] = r.be[4*h +: 4] != 4'h0 && r.be[4*h +: 4] != 4'hF;
        else
          used[h] = r.be[4*h +: 4] != 4'h0;

      // an uncorrectable tag field anywhere in the set: written invalid and the access repeated
      read_tags(set, corrected, failed);
      repeated = failed;
      if (failed) begin
        count_pass(corrected, 1, cycle);
        clear_failed_tags(set);
        stopped = 1;
        read_tags(set, corrected, failed);
      end

      // hit or miss, as the AXI read channel shows it
      missed = 0;
      if (!r.we) begin
        case (residency(r.addr))
          LINE_ABSENT: missed = 1;
          LINE_MAYBE: missed = fills.size() != 0 && fills[0].addr[31:5] == r.addr[31:5];
          default: missed = 0;
        endcase
      end else if (residency(r.addr) == LINE_MAYBE) begin
        lines[key].residency = LINE_MAYBE;
      end

      double_word = 0;
      if (!missed && residency(r.addr) != LINE_ABSENT) begin
        for (int h = 0; h < 2; h++) begin
          if (!used[h])
            continue;
          if (lines[key].word[2 * dw + h] == WORD_SINGLE)
            corrected = 1;
          else if (lines[key].word[2 * dw + h] == WORD_DOUBLE)
            double_word = 1;
        end
      end

      if (double_word && residency(r.addr) == LINE_MAYBE && r.we) begin
        // the store may have missed; nothing about the line can be said after it
        lines[key].residency = LINE_MAYBE;
        double_word = 0;
      end

      if (double_word) begin
        count_pass(corrected, 1, cycle);
        stopped = 1;
        if (!r.we) begin
          if (!take_fill(r, key, 0, expected, expected_err, problem))
            return;
        end else begin
          invalidate_line(key);
        end
      end else begin
        count_pass(corrected, 0, cycle);
        if (missed) begin
          stopped = 1;
          if (!take_fill(r, key, 1, expected, expected_err, problem))
            return;
        end else begin
          if (!r.we && residency(r.addr) == LINE_MAYBE)
            lines[key].residency = LINE_PRESENT;
          if (!r.we)
            load_hits++;
          if (set_known[set] && residency(r.addr) == LINE_PRESENT) begin
            int way;
            way = way_of(key);
            if (way < 0) begin
              problem = $sformatf("model: line %h is present but in no way of set %0d", r.addr, set);
              return;
            end
            if (!r.we && fills.size() != 0 && fills[0].addr[31:5] == r.addr[31:5]) begin
              problem = $sformatf("load %0d at %h was fetched on AXI, but the replacement order keeps it in way %0d of set %0d",
                                  r.seq, r.addr, way, set);
              return;
            end
            touch(set, way);
          end
        end
      end

      if (!r.we)
        return;

      // a store: written through always, into the array only where it hits
      if (!store_takes_effect(r))
        return;
      image_write(r.addr, r.be, r.wdata);
      if (residency(r.addr) == LINE_PRESENT) begin
        for (int h = 0; h < 2; h++)
          if (r.be[4*h +: 4] != 4'h0)
            lines[key].word[2 * dw + h] = WORD_GOOD;
        take_data_injection(key, dw, r.be);
      end else if (residency(r.addr) == LINE_MAYBE) begin
        for (int h = 0; h < 2; h++)
          if (r.be[4*h +: 4] != 4'h0)
            lines[key].word[2 * dw + h] = WORD_GOOD;
      end
    endfunction

    // The fill that a stopped load needs is the oldest one seen on AXI and not yet matched. A
    // refill after a data error goes into the line's own way, a miss into an invalid way if the
    // set has one, else into some valid way that we do not try to predict.
    function bit take_fill(lsu_req r, int unsigned key, bit miss, inout logic [63:0] expected,
                           output logic expected_err, output string problem);
      int unsigned set;
      int victim;
      lsu_fill fill;
      set = r.addr[10:5];
      expected_err = 0;
      problem = "";
      if (fills.size() == 0) begin
        problem = $sformatf("load %0d at %h answered without the fill it needs%s", r.seq, r.addr,
                            set_known[set] ? " (the replacement order has evicted it)" : "");
        return 0;
      end
      fill = fills.pop_front();
      if (fill.addr != {r.addr[31:3], 3'b000}) begin
        problem = $sformatf("AXI fill at %h, expected the line of load %0d at %h with that doubleword first",
                            fill.addr, r.seq, r.addr);
        return 0;
      end
      load_misses++;
      victim = -1;
      if (set_known[set]) begin
        victim = miss ? int'(choose_victim(set)) : way_of(key);
        if (victim < 0) begin
          problem = $sformatf("model: refill of %h, which is in no way of set %0d", r.addr, set);
          return 0;
        end
        if (way_valid[set][victim] && way_line[set][victim] != key)
          lines[way_line[set][victim]].residency = LINE_ABSENT;
        way_line[set][victim] = key;
        way_valid[set][victim] = 0;
        way_failed[set][victim] = fill.any_error && inject_tag == 2;
      end else if (miss && ways_in_use(set) >= WAYS) begin
        evict_unknown(set, key);
      end

      // The victim's tag is written invalid before the first beat and the beats as they come.
      // An injection taken by that tag write stays only if no new tag is written after it.
      lines[key].residency = LINE_ABSENT;
      lines[key].tag_state = WORD_GOOD;
      for (int i = 0; i < 8; i++)
        lines[key].word[i] = WORD_GOOD;
      take_data_injection(key, r.addr[4:3], 8'hFF);
      if (fill.any_error)
        take_tag_injection(key);
      else
        inject_tag = 0;
      if (fill.any_error) begin
        fill_error_count++;
        if (fill.first_error) begin
          expected_err = 1;
          expected = '0;
        end
        return 1;
      end
      lines[key].residency = LINE_PRESENT;
      lines[key].tag_state = WORD_GOOD;
      take_tag_injection(key);
      if (victim >= 0) begin
        way_valid[set][victim] = 1;
        touch(set, victim);
      end
      return 1;
    endfunction

    //----------------------------------------------------------------------------------------------
    // background checker, run with no traffic until it has been over every row

    function void background_sweep();
      for (int s = 0; s < SETS; s++) begin
        lsu_word kept[$];
        foreach (set_lines[s][i]) begin
          int unsigned key;
          key = set_lines[s][i];
          if (lines[key].residency == LINE_ABSENT)
            continue;
          if (lines[key].tag_state == WORD_DOUBLE) begin
            lines[key].residency = LINE_ABSENT;
            lines[key].tag_state = WORD_GOOD;
            continue;
          end
          lines[key].tag_state = WORD_GOOD;
          for (int w = 0; w < 8; w++)
            if (lines[key].word[w] == WORD_SINGLE)
              lines[key].word[w] = WORD_GOOD;
            else if (lines[key].word[w] == WORD_DOUBLE && lines[key].residency != LINE_ABSENT) begin
              lines[key].residency = LINE_ABSENT;
              for (int x = 0; x < 8; x++)
                lines[key].word[x] = WORD_GOOD;
            end
        end
        invalid_tags[s].delete();
      end
    endfunction

    //----------------------------------------------------------------------------------------------
    // resets

    // rst_n: open requests and held stores are dropped, the cache starts empty, the TCM keeps its words
    function void clk_reset();
      foreach (open[i])
        if (open[i].we)
          mark_unknown(open[i].addr, open[i].be);
      foreach (writes[i])
        mark_unknown(writes[i].addr, writes[i].strb);
      open.delete();
      writes.delete();
      writes_unanswered = 0;
      fills.delete();
      clear_cache();
      inject_data = 0;
      inject_tag = 0;
      inject_tcm = 0;
      inject_response_bit = -1;
      mismatched = 0;
      retired.delete();
      failed_tcm.delete();
      clear_counts();
      last_stop_response = 0;
      foreach (unknown[key])
        if (!is_tcm({key, 3'b000})) begin
          image[key] = memory_read({key, 3'b000});
          unknown[key] = '0;
        end
    endfunction

    function void set_tag_state(logic [31:0] addr, lsu_word state);
      ensure_line(addr);
      lines[line_key(addr)].tag_state = state;
      if (state == WORD_DOUBLE)
        set_known[addr[10:5]] = 0;
    endfunction

    // TCM words whose held stores were dropped at a reset are rewritten before they are checked
    function void tcm_forget(logic [31:0] addr);
      for (int h = 0; h < 2; h++)
        if (unknown_bytes(addr)[4*h +: 4] != 4'h0)
          tcm_word[tcm_index(addr, h)] = WORD_UNSET;
    endfunction
  endclass

endpackage
