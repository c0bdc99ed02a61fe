package ipp_model_pkg;

  // SIZES
  localparam int DATA_VLS = 8;
  localparam int BLOCKS = 128;
  localparam int MAXIMA_LIMIT = BLOCKS - DATA_VLS;   // most blocks the maxima may add up to
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 64;
  localparam int LEVELS = 16;
  localparam int NEXT_HOPS = 256;
  localparam int OUTPUT_PORTS = 32;
  localparam int REQ_LIMIT = 12;
  localparam int REQ_VL_LIMIT = 5;
  localparam int LOOKUP_CAP = 41;
  localparam int THIRD_BEAT_CAP = 6;
  localparam int GRANT_TO_SOP = 5;
  localparam int HELD_BEAT_CAP = 6;           // a held beat leaves by then after the beat or sop that frees it
  localparam int STALL_CYCLES = 1024;         // from the previous beat of a held packet to its cut
  localparam int STALL_GRANT_CYCLES = 1028;   // from the waiting grant at the partition pins to the cut
  localparam int STALL_WINDOW = 2;            // cycles a cut may come after its due cycle
  localparam int TW_CREDITS = 4;
  localparam int CREDIT_MODULO = 4096;

  // RING ADDRESSES
  localparam int HEAD_NODE = 8;
  localparam int REG_CTRL = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_START_OFFSET = 'h02;
  localparam int REG_MTU = 'h03;
  localparam int REG_VL_MAX = 'h08;
  localparam int REG_COUNTERS = 'h10;
  localparam int HEAD_TW_CMD = 'h00;
  localparam int HEAD_TW_ADDR = 'h01;
  localparam int HEAD_TW_DATA = 'h02;
  localparam int HEAD_TW_GO = 'h06;
  localparam int HEAD_TW_STATUS = 'h07;

  // COUNTERS
  localparam int CNT_RX_PACKETS = 0;
  localparam int CNT_TX_PACKETS = 1;
  localparam int CNT_DROP_SHORT = 2;
  localparam int CNT_DROP_DISABLED = 3;
  localparam int CNT_DROP_VL = 4;
  localparam int CNT_DROP_HEADER = 5;
  localparam int CNT_DROP_HOP = 6;
  localparam int CNT_DROP_UNROUTABLE = 7;
  localparam int CNT_BAD_PACKETS = 8;
  localparam int CNT_BAD_GRANT = 9;
  localparam int COUNTERS = 10;

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_PACKETS:      return "rx_packets";
      CNT_TX_PACKETS:      return "tx_packets";
      CNT_DROP_SHORT:      return "drop_short";
      CNT_DROP_DISABLED:   return "drop_disabled";
      CNT_DROP_VL:         return "drop_vl";
      CNT_DROP_HEADER:     return "drop_header";
      CNT_DROP_HOP:        return "drop_hop";
      CNT_DROP_UNROUTABLE: return "drop_unroutable";
      CNT_BAD_PACKETS:     return "bad_packets";
      default:             return "bad_grant";
    endcase
  endfunction

  typedef enum int {
    KEEP,
    DROP_SHORT,
    DROP_DISABLED,
    DROP_VL,
    DROP_HEADER,
    DROP_HOP
  } verdict_e;

  typedef struct packed {
    bit         valid;
    bit [255:0] data;
    bit         sop;
    bit         eop;
    bit         err;
    bit [3:0]   empty;
    bit [7:0]   par;
  } beat_t;

  typedef struct packed {
    int        target;
    int        addr;
    int        part;
    bit [63:0] data;
  } tw_beat_t;

  typedef struct packed {
    bit        write;
    int        node;
    int        addr;
    bit [15:0] data;
  } ring_frame_t;

  // RANDOM NUMBERS
  // A private generator keeps every run identical across simulators and
  // across the reseeding that gate-level runs apply to $urandom.
  class ipp_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high) - 64'(low) + 64'd1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // BYTES, PARITY AND VCRC
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] value);
    bit feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ value[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h100B;
      end
    end
    return crc;
  endfunction

  function automatic bit [15:0] vcrc_of(ref byte unsigned bytes[$], input int count);
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc16_byte(crc, bytes[i]);
    end
    return ~crc;
  endfunction

  function automatic bit [7:0] lane_parity(bit [255:0] data);
    bit [7:0] par;
    for (int lane = 0; lane < 8; lane++) begin
      par[lane] = ^data[32*lane +: 32];
    end
    return par;
  endfunction

  function automatic bit [7:0] beat_byte(bit [255:0] data, int index);
    return data[255-8*index -: 8];
  endfunction

  function automatic int mtu_bytes(int code);
    return 128 << code;
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int blocks_of(int beats);
    return (beats + 1) / 2;
  endfunction

  function automatic int declared_beats(int pkt_len);
    return beats_of(4 * pkt_len + 2);
  endfunction

  // Limits are modulo 4096, so a difference is taken as signed.
  function automatic int credit_diff(int high, int low);
    int diff;
    diff = (high - low) & (CREDIT_MODULO - 1);
    if (diff >= CREDIT_MODULO / 2) begin
      diff = diff - CREDIT_MODULO;
    end
    return diff;
  endfunction

  // MAXIMA
  // The same maximum on every data VL, with the upper VLs two blocks lower
  // each until the sum is within the limit, so that they stay even for
  // packets of two blocks.
  function automatic void spread_maxima(int value, ref int vl_max[DATA_VLS]);
    int excess;
    int cut;
    foreach (vl_max[v]) begin
      vl_max[v] = value;
    end
    excess = DATA_VLS * value - MAXIMA_LIMIT;
    for (int v = DATA_VLS - 1; v >= 0 && excess > 0; v--) begin
      cut = (excess > 1) ? 2 : 1;
      vl_max[v] -= cut;
      excess -= cut;
    end
  endfunction

  // PACKETS
  class ipp_packet;
    int           id;
    byte unsigned bytes[$];
    int           length;
    int           vl;
    int           pkt_len;
    bit [63:0]    key;
    bit           err;
    int           parity_beat;
    bit           no_eop;
    bit           stray;
    int           gap_percent;
    int           link_beats;   // beats that cross the link, 0 for all
    int           idle_before [int];   // idle cycles ahead of a beat, by its index
    bit           sent;

    function new(int number);
      id = number;
      parity_beat = -1;
    endfunction

    function int beats();
      return beats_of(length);
    endfunction

    function int blocks();
      return blocks_of(beats());
    endfunction

    function int arriving();
      return (link_beats > 0 && link_beats < beats()) ? link_beats : beats();
    endfunction

    // The MAC ends a packet cut short on the link at its last beat that
    // arrived, with err set.
    function beat_t beat(int index);
      beat_t result;
      bit    link_cut;
      link_cut = arriving() < beats();
      result.valid = 1'b1;
      for (int i = 0; i < 32; i++) begin
        result.data[255-8*i -: 8] = bytes[32*index+i];
      end
      result.sop = (index == 0) && !stray;
      result.eop = (index == arriving() - 1) && !no_eop && !stray;
      result.err = result.eop && (err || link_cut);
      result.empty = (result.eop && !link_cut) ? 4'((32 * beats() - length) / 2) : 4'd0;
      result.par = lane_parity(result.data);
      if (index == parity_beat) begin
        result.par[index % 8] = ~result.par[index % 8];
      end
      return result;
    endfunction
  endclass

  // LRH, GRH, BTH, payload, ICRC filler and VCRC. The length is the real
  // length in bytes, which may differ from 4*pkt_len+2 on purpose.
  function automatic ipp_packet build_packet(ipp_random rng, int id, int vl, int sl, int lnh,
                                             int dlid, int slid, int hop, bit [63:0] key,
                                             int pkt_len, int length);
    ipp_packet packet;
    int        padded;
    bit [15:0] crc;
    packet = new(id);
    packet.vl = vl;
    packet.pkt_len = pkt_len;
    packet.key = key;
    packet.length = length;
    padded = 32 * beats_of(length);
    if (padded < 64) begin
      padded = 64;
    end
    for (int i = 0; i < padded; i++) begin
      packet.bytes.push_back(8'(rng.next()));
    end

    // LRH
    packet.bytes[0] = {4'(vl), 4'h0};
    packet.bytes[1] = {4'(sl), 2'b00, 2'(lnh)};
    packet.bytes[2] = 8'(dlid >> 8);
    packet.bytes[3] = 8'(dlid);
    packet.bytes[4] = {5'b0, 3'(pkt_len >> 8)};
    packet.bytes[5] = 8'(pkt_len);
    packet.bytes[6] = 8'(slid >> 8);
    packet.bytes[7] = 8'(slid);

    // GRH
    packet.bytes[8] = 8'h60;
    packet.bytes[14] = 8'h1B;
    packet.bytes[15] = 8'(hop);
    for (int i = 0; i < 8; i++) begin
      packet.bytes[32+i] = key[63-8*i -: 8];
    end

    // VCRC
    if (length >= 2) begin
      crc = vcrc_of(packet.bytes, length - 2);
      packet.bytes[length-2] = crc[15:8];
      packet.bytes[length-1] = crc[7:0];
    end

    padded = 32 * beats_of(length);
    while (packet.bytes.size() > padded) begin
      void'(packet.bytes.pop_back());
    end
    return packet;
  endfunction

  // TABLES AND LOOKUP
  class ipp_tables;
    bit [255:0] bank [BANKS][BANK_WORDS];
    bit [31:0]  next_hop [NEXT_HOPS];
    bit [15:0]  slid [OUTPUT_PORTS];
    bit [63:0]  staged [4];

    function void clear();
      foreach (bank[b, w]) begin
        bank[b][w] = '0;
      end
      foreach (next_hop[i]) begin
        next_hop[i] = '0;
      end
      foreach (slid[i]) begin
        slid[i] = '0;
      end
    endfunction

    // Quarter p of a trie word is bits 64p+63:64p, and part 3 writes the word.
    function void write(tw_beat_t beat);
      case (beat.target)
        0: begin
          staged[beat.part] = beat.data;
          if (beat.part == 3) begin
            bank[(beat.addr >> 6) & 7][beat.addr & 63] = {staged[3], staged[2], staged[1], staged[0]};
          end
        end
        1: next_hop[beat.addr & 255] = beat.data[31:0];
        2: slid[beat.addr & 31] = beat.data[15:0];
        default: ;
      endcase
    endfunction

    function void lookup(bit [63:0] key, int offset, output bit hit, output int index);
      int        start_class;
      int        address;
      int        nibble;
      bit [15:0] entry;
      start_class = int'((key >> offset) & 64'd7);
      address = 0;
      hit = 1'b0;
      index = 0;
      for (int level = 0; level < LEVELS; level++) begin
        nibble = int'((key >> (60 - 4 * level)) & 64'd15);
        entry = bank[(start_class + level) % BANKS][address][16*nibble +: 16];
        case (entry[15:14])
          2'd1: begin
            hit = 1'b1;
            index = int'(entry[7:0]);
            return;
          end
          2'd2: begin
            if (level == LEVELS - 1) begin
              return;
            end
            address = int'(entry[5:0]);
          end
          default: return;
        endcase
      end
    endfunction

    function void route(bit [63:0] key, int offset, output bit routed, output int oport,
                        output int sl, output int dlid);
      bit        hit;
      int        index;
      bit [31:0] entry;
      lookup(key, offset, hit, index);
      entry = next_hop[index];
      routed = hit && entry[31];
      oport = int'(entry[28:24]);
      sl = int'(entry[23:20]);
      dlid = int'(entry[15:0]);
    endfunction
  endclass

  // TRIE COMPILER
  typedef struct packed {
    bit [63:0] value;
    int        length;
    int        hop;
  } prefix_t;

  typedef struct packed {
    int bank;
    int word;
    int level;
  } node_t;

  // Builds one leaf-pushed trie of stride 4 for each start class. Level L
  // of class c lies in bank (c+L) mod 8, and word 0 of bank c is its root.
  class ipp_trie_compiler;
    prefix_t    prefixes[$];
    int         offset;
    bit [255:0] words [BANKS][BANK_WORDS];
    int         used [BANKS];
    node_t      nodes[$];
    bit         overflow;

    function void add(bit [63:0] value, int length, int hop);
      prefix_t prefix;
      prefix.value = (length == 0) ? 64'd0 : value & ~((64'd1 << (64 - length)) - 64'd1);
      if (length == 64) begin
        prefix.value = value;
      end
      prefix.length = length;
      prefix.hop = hop;
      prefixes.push_back(prefix);
    endfunction

    static function bit agrees(bit [63:0] a, bit [63:0] b, int bits);
      if (bits == 0) begin
        return 1'b1;
      end
      return ((a ^ b) >> (64 - bits)) == 64'd0;
    endfunction

    // A range fixed to its top depth bits can hold keys of this class only
    // if the class bits that it fixes agree.
    function bit class_fits(bit [63:0] range, int depth, int start_class);
      for (int j = 0; j < 3; j++) begin
        if (offset + j >= 64 - depth) begin
          if (range[offset+j] != 1'(start_class >> j)) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function int allocate(int bank, int level);
      node_t node;
      node.bank = bank;
      node.word = used[bank];
      node.level = level;
      used[bank]++;
      if (used[bank] > BANK_WORDS) begin
        overflow = 1'b1;
      end
      nodes.push_back(node);
      return node.word;
    endfunction

    function automatic int build(int start_class, int level, bit [63:0] path, int inherited, int candidates[$]);
      int         bank;
      int         address;
      int         depth;
      int         best;
      int         best_length;
      int         deeper[$];
      int         child;
      bit [63:0]  range;
      bit [15:0]  entry;
      bit [255:0] word;
      prefix_t    prefix;

      bank = (start_class + level) % BANKS;
      if (level == 0) begin
        address = 0;
        nodes.push_back('{bank, 0, 0});
      end else begin
        address = allocate(bank, level);
      end
      depth = 4 * (level + 1);
      word = '0;

      for (int nibble = 0; nibble < 16; nibble++) begin
        range = path | (64'(nibble) << (60 - 4 * level));
        entry = 16'h0000;
        if (class_fits(range, depth, start_class)) begin
          best = inherited;
          best_length = -1;
          deeper.delete();
          foreach (candidates[i]) begin
            prefix = prefixes[candidates[i]];
            if (prefix.length <= depth) begin
              if (agrees(prefix.value, range, prefix.length) && prefix.length > best_length) begin
                best = prefix.hop;
                best_length = prefix.length;
              end
            end else if (agrees(prefix.value, range, depth)) begin
              deeper.push_back(candidates[i]);
            end
          end
          if (deeper.size() > 0 && level < LEVELS - 1) begin
            child = build(start_class, level + 1, range, best, deeper);
            entry = {2'd2, 8'd0, 6'(child)};
          end else if (best >= 0) begin
            entry = {2'd1, 6'd0, 8'(best)};
          end
        end
        word[16*nibble +: 16] = entry;
      end

      if (address < BANK_WORDS) begin
        words[bank][address] = word;
      end
      return address;
    endfunction

    // Returns 1 when every bank fits in 64 words.
    function bit compile(int start_offset);
      int candidates[$];
      int inherited;
      int inherited_length;
      offset = start_offset;
      overflow = 1'b0;
      nodes.delete();
      foreach (words[b, w]) begin
        words[b][w] = '0;
      end
      foreach (used[b]) begin
        used[b] = 1;
      end
      for (int start_class = 0; start_class < BANKS; start_class++) begin
        candidates.delete();
        inherited = -1;
        inherited_length = -1;
        foreach (prefixes[i]) begin
          if (class_fits(prefixes[i].value, prefixes[i].length, start_class)) begin
            if (prefixes[i].length == 0) begin
              if (inherited_length < 0) begin
                inherited = prefixes[i].hop;
                inherited_length = 0;
              end
            end else begin
              candidates.push_back(i);
            end
          end
        end
        void'(build(start_class, 0, 64'd0, inherited, candidates));
      end
      overflow = 1'b0;
      foreach (used[b]) begin
        if (used[b] > BANK_WORDS) begin
          overflow = 1'b1;
        end
      end
      if (overflow) begin
        foreach (used[b]) begin
          if (used[b] > BANK_WORDS) begin
            $display("TRIE bank %0d needs %0d words, more than %0d (offset %0d)", b, used[b], BANK_WORDS, offset);
          end
        end
      end
      return !overflow;
    endfunction

    function int most_used();
      int most;
      most = 0;
      foreach (used[b]) begin
        if (used[b] > most) begin
          most = used[b];
        end
      end
      return most;
    endfunction

    static function void push_word(ref tw_beat_t beats[$], input int bank, input int word, input bit [255:0] value);
      tw_beat_t beat;
      for (int part = 0; part < 4; part++) begin
        beat.target = 0;
        beat.addr = (bank << 6) | word;
        beat.part = part;
        beat.data = value[64*part +: 64];
        beats.push_back(beat);
      end
    endfunction

    // Deepest words first and roots last, as software builds a subtree
    // before the word that points to it.
    function void emit(ref tw_beat_t beats[$]);
      for (int level = LEVELS - 1; level >= 0; level--) begin
        foreach (nodes[i]) begin
          if (nodes[i].level == level && nodes[i].word < BANK_WORDS) begin
            push_word(beats, nodes[i].bank, nodes[i].word, words[nodes[i].bank][nodes[i].word]);
          end
        end
      end
    endfunction

    // Copies the subtree under one root entry into free words and then
    // points the root at the copy. Every lookup gives the same result
    // before, during and after these writes.
    function bit relocate(int start_class, int nibble, ref tw_beat_t beats[$]);
      bit [15:0] entry;
      int        child;
      entry = words[start_class][0][16*nibble +: 16];
      if (entry[15:14] != 2'd2) begin
        return 1'b0;
      end
      child = copy_subtree(start_class, 1, int'(entry[5:0]), beats);
      if (child < 0) begin
        return 1'b0;
      end
      words[start_class][0][16*nibble +: 16] = {2'd2, 8'd0, 6'(child)};
      push_word(beats, start_class, 0, words[start_class][0]);
      return 1'b1;
    endfunction

    function automatic int copy_subtree(int start_class, int level, int address, ref tw_beat_t beats[$]);
      int         bank;
      int         fresh;
      int         child;
      bit [255:0] word;
      bit [15:0]  entry;
      bank = (start_class + level) % BANKS;
      if (used[bank] >= BANK_WORDS) begin
        return -1;
      end
      fresh = allocate(bank, level);
      word = words[bank][address];
      if (level < LEVELS - 1) begin
        for (int nibble = 0; nibble < 16; nibble++) begin
          entry = word[16*nibble +: 16];
          if (entry[15:14] == 2'd2) begin
            child = copy_subtree(start_class, level + 1, int'(entry[5:0]), beats);
            if (child < 0) begin
              return -1;
            end
            word[16*nibble +: 16] = {2'd2, 8'd0, 6'(child)};
          end
        end
      end
      words[bank][fresh] = word;
      push_word(beats, bank, fresh, word);
      return fresh;
    endfunction

    function void load(ipp_tables tables);
      foreach (words[b, w]) begin
        tables.bank[b][w] = words[b][w];
      end
    endfunction
  endclass

  function automatic tw_beat_t next_hop_beat(int index, bit [31:0] entry);
    tw_beat_t beat;
    beat.target = 1;
    beat.addr = index;
    beat.part = 0;
    beat.data = {32'd0, entry};
    return beat;
  endfunction

  function automatic tw_beat_t slid_beat(int oport, bit [15:0] lid);
    tw_beat_t beat;
    beat.target = 2;
    beat.addr = oport;
    beat.part = 0;
    beat.data = {48'd0, lid};
    return beat;
  endfunction

  function automatic bit [31:0] next_hop_entry(bit valid, int oport, int sl, int dlid);
    return {valid, 2'b00, 5'(oport), 4'(sl), 4'h0, 16'(dlid)};
  endfunction

  // PORT MODEL
  // A packet that the port keeps, as reconstructed from the beats at its pins.
  class ipp_entry;
    int           id;
    int           vl;
    longint       sop_cycle;
    byte unsigned bytes[$];
    longint       beat_cycle[$];
    int           pkt_len;
    bit [63:0]    key;
    bit           routed;
    int           oport;
    int           sl;
    int           dlid;
    int           req_beats;
    bit           rx_done;
    int           length;
    bit           bad;
    bit           length_bad;
    bit           size_bad;          // byte count other than 4*PktLen+2
    bit           truncated;
    int           tag;
    bit           requested;
    longint       req_cycle;
    longint       due_cycle;
    int           tx_beats;
    longint       tx_cycle[$];
    bit           tx_bad;
    bit           stall_cut;
    bit           stall_missed;
    longint       grant_cycle;
    longint       rx_end_cycle;
    int           blocks_held;
    int           blocks_freed;
    bit           free_at_rx_end;
    bit           held_back;
    longint       held_cycle;
    bit           backlogged;
    longint       backlog_cycle;
    int           backlog_id;
  endclass

  typedef struct packed {
    longint cycle;
    int     vl;
    int     sum_unused;
    int     unused;
    longint held_in;
    longint held_in_vl;
    int     open_blocks;
  } raise_t;

  typedef struct packed {
    longint cycle;
    int     vl;
  } event_t;

  typedef struct packed {
    longint cycle;
    int     vl;
    int     id;
    bit     held_back;
  } request_event_t;

  // Everything a port must do, checked from its pins. Cycles are counted
  // at the pins of the bench's level, so the latencies are parameters.
  class ipp_port_model;
    string        name;
    ipp_tables    tables;
    int           errors;
    int           error_prints;

    // core copies as software has applied them
    bit           enabled;
    bit           settling;
    bit           ever_enabled;
    int           start_offset;
    int           mtu;
    int           vl_max [DATA_VLS];

    // latencies and checks of this level
    int           lookup_cap;
    int           third_beat_cap;
    int           grant_to_sop;
    int           bus_cycles;        // registers between the bench pins and the partition
    bit           check_lookup;
    bit           check_slot;
    int           credit_lag;

    // receive
    bit           open;
    ipp_entry     current;
    int           current_vl;
    int           current_beats;
    bit           current_kept;
    bit           current_counted;
    bit           current_parity_bad;
    bit           current_after_two;
    verdict_e     current_verdict;
    byte unsigned current_bytes[$];
    int           next_id;

    // descriptors, requests and grants
    ipp_entry     waiting [DATA_VLS][$];
    ipp_entry     outstanding[$];
    ipp_entry     granted[$];
    ipp_entry     sending;
    ipp_entry     last_sent;
    int           sent_beats;
    longint       last_eop_cycle;
    int           max_lookup;
    int           max_third_beat;
    longint       third_beat_late;
    int           max_outstanding;
    int           max_outstanding_vl [DATA_VLS];
    event_t       recent_grants[$];
    request_event_t request_log[$];
    longint       last_request_vl [DATA_VLS];
    longint       last_full [DATA_VLS];
    bit           request_free [DATA_VLS];
    longint       held_back;
    longint       excused;
    longint       excused_backlog;
    int           worst_excused;
    string        worst_excused_text;
    longint       requests;
    longint       delivered;
    longint       delivered_vl [DATA_VLS];
    longint       delivered_beats;
    longint       rx_started;
    longint       cut_at_two;
    longint       stall_cuts;

    // counters, wrapping at 16 bits when read
    longint       count [COUNTERS];

    // credits
    int           abr [DATA_VLS];
    int           limit [DATA_VLS];
    bit           limit_seen [DATA_VLS];
    longint       updates [DATA_VLS];
    longint       held_in;
    longint       held_in_vl [DATA_VLS];
    longint       freed;
    longint       freed_vl [DATA_VLS];
    raise_t       raises[$];
    int           max_sum_unused;
    longint       open_block_cycle [DATA_VLS];

    function new(string label, ipp_tables shared_tables);
      name = label;
      tables = shared_tables;
      lookup_cap = LOOKUP_CAP;
      third_beat_cap = THIRD_BEAT_CAP;
      grant_to_sop = GRANT_TO_SOP;
      bus_cycles = 0;
      check_lookup = 1'b1;
      check_slot = 1'b1;
      credit_lag = 16;
      reset_core();
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 30) begin
        $display("ERROR %s: %s", name, text);
        error_prints++;
      end
    endfunction

    function void reset_core();
      enabled = 1'b0;
      settling = 1'b0;
      ever_enabled = 1'b0;
      foreach (vl_max[v]) begin
        vl_max[v] = 0;
      end
      open = 1'b0;
      current = null;
      foreach (waiting[v]) begin
        waiting[v].delete();
      end
      outstanding.delete();
      granted.delete();
      sending = null;
      last_eop_cycle = -100;
      foreach (count[i]) begin
        count[i] = 0;
      end
      rx_started = 0;
      recent_grants.delete();
      request_log.delete();
      foreach (abr[v]) begin
        last_request_vl[v] = -1;
        last_full[v] = -1;
        request_free[v] = 1'b1;
        abr[v] = 0;
        limit[v] = 0;
        limit_seen[v] = 1'b0;
        held_in_vl[v] = 0;
        freed_vl[v] = 0;
        open_block_cycle[v] = -100;
      end
      held_in = 0;
      freed = 0;
      raises.delete();
    endfunction

    function int unused(int vl);
      int value;
      if (!limit_seen[vl]) begin
        return 0;
      end
      value = credit_diff(limit[vl], abr[vl]);
      return (value < 0) ? 0 : value;
    endfunction

    // Blocks of the VL in the buffer and credit not yet spent, against its
    // maximum. A VL can be one block over after a raise while one of its
    // packets was open.
    function int held_unused(int vl);
      return int'(held_in_vl[vl] - freed_vl[vl]) + unused(vl);
    endfunction

    // An apply on a disabled, drained port takes nothing when the maxima add
    // up to more than 120 blocks or a VL holds more unused credit than its
    // new maximum.
    function bit apply_refused(int maxima[DATA_VLS]);
      int sum;
      sum = 0;
      for (int v = 0; v < DATA_VLS; v++) begin
        sum += maxima[v];
        if (unused(v) > maxima[v]) begin
          return 1'b1;
        end
      end
      return sum > MAXIMA_LIMIT;
    endfunction

    function bit quiet();
      int pending;
      pending = outstanding.size() + granted.size();
      foreach (waiting[v]) begin
        pending += waiting[v].size();
      end
      if (sending != null) begin
        return 1'b0;
      end
      return !open && pending == 0;
    endfunction

    function int pending_packets();
      int pending;
      pending = outstanding.size() + granted.size() + ((sending != null) ? 1 : 0);
      foreach (waiting[v]) begin
        pending += waiting[v].size();
      end
      return pending;
    endfunction

    function int outstanding_on(int vl);
      int number;
      number = 0;
      foreach (outstanding[i]) begin
        if (outstanding[i].vl == vl) begin
          number++;
        end
      end
      return number;
    endfunction

    // RECEIVE
    function verdict_e classify(int beats, int vl, int lnh, int pkt_len, int hop);
      if (beats < 3) begin
        return DROP_SHORT;
      end
      if (!enabled) begin
        return DROP_DISABLED;
      end
      if (vl >= DATA_VLS) begin
        return DROP_VL;
      end
      if (lnh != 3 || pkt_len < 16 || 4 * pkt_len + 2 > mtu_bytes(mtu) + 128) begin
        return DROP_HEADER;
      end
      if (hop <= 1) begin
        return DROP_HOP;
      end
      return KEEP;
    endfunction

    function void decide(longint cycle, bit ended);
      int verdict_beats;
      int lnh;
      int pkt_len;
      int hop;
      verdict_beats = ended ? current_beats : 3;
      lnh = current_bytes[1] & 3;
      pkt_len = ((current_bytes[4] & 7) << 8) | current_bytes[5];
      hop = current_bytes[15];
      current_verdict = classify(verdict_beats, current_vl, lnh, pkt_len, hop);
      if (current_after_two) begin
        current_verdict = DROP_SHORT;
      end
      if (settling && (current_verdict == KEEP || current_verdict == DROP_DISABLED)) begin
        error($sformatf("packet at cycle %0d while the enable was changing", cycle));
      end
      case (current_verdict)
        DROP_SHORT:    count[CNT_DROP_SHORT]++;
        DROP_DISABLED: count[CNT_DROP_DISABLED]++;
        DROP_VL:       count[CNT_DROP_VL]++;
        DROP_HEADER:   count[CNT_DROP_HEADER]++;
        DROP_HOP:      count[CNT_DROP_HOP]++;
        default:       ;
      endcase
      current_kept = (current_verdict == KEEP);
      if (!current_kept) begin
        return;
      end

      current = new();
      current.id = next_id++;
      current.vl = current_vl;
      current.pkt_len = pkt_len;
      current.req_beats = declared_beats(pkt_len);
      for (int i = 0; i < 8; i++) begin
        current.key = {current.key[55:0], current_bytes[32+i]};
      end
      tables.route(current.key, start_offset, current.routed, current.oport, current.sl, current.dlid);
      if (!current.routed) begin
        count[CNT_DROP_UNROUTABLE]++;
        return;
      end
      waiting[current_vl].push_back(current);
    endfunction

    // A kept packet cut after exactly two beats has taken its lookup but
    // never a descriptor, so it leaves the request queue and its block is
    // freed here, ahead of its lookup result in the port. The block then
    // shows as free a little early, which only loosens the raise checks.
    // An unroutable one counts as short alone, not also as unroutable.
    function void drop_cut_at_two(longint cycle);
      current_kept = 1'b0;
      count[CNT_DROP_SHORT]++;
      cut_at_two++;
      if (!current.routed) begin
        count[CNT_DROP_UNROUTABLE]--;
        return;
      end
      // a cut that comes only after the request has no outcome in the specification
      if (current.requested) begin
        error($sformatf("packet %0d cut after two beats at cycle %0d, after its request at cycle %0d",
                        current.id, cycle, current.req_cycle));
      end
      foreach (waiting[current.vl][i]) begin
        if (waiting[current.vl][i] == current) begin
          waiting[current.vl].delete(i);
          break;
        end
      end
      free_blocks(current, current.blocks_held - current.blocks_freed);
    endfunction

    function void end_packet(longint cycle, bit err, int empty, bit by_sop);
      int        length;
      bit [15:0] crc;
      if (!current_counted) begin
        decide(cycle, 1'b1);
      end
      open = 1'b0;
      if (!current_kept) begin
        return;
      end
      if (by_sop && current_beats == 2) begin
        drop_cut_at_two(cycle);
        return;
      end
      length = by_sop ? 32 * current_beats : 32 * current_beats - 2 * empty;
      current.length = length;
      current.truncated = by_sop;
      current.length_bad = (current_beats != current.req_beats);
      current.size_bad = !by_sop && length != 4 * current.pkt_len + 2;
      current.bad = err || current_parity_bad || current.length_bad || current.size_bad || by_sop;
      if (!by_sop) begin
        crc = vcrc_of(current_bytes, length - 2);
        if (crc != {current_bytes[length-2], current_bytes[length-1]}) begin
          current.bad = 1'b1;
        end
      end
      if (current.bad) begin
        count[CNT_BAD_PACKETS]++;
      end
      current.rx_done = 1'b1;
      current.rx_end_cycle = cycle;
      if (current.free_at_rx_end) begin
        free_blocks(current, blocks_of(current_beats) - current.blocks_freed);
      end
    endfunction

    function void on_rx(longint cycle, beat_t beat);
      bit after_two;
      after_two = 1'b0;
      if (beat.sop && open) begin
        after_two = (current_beats == 2);
        end_packet(cycle, 1'b1, 0, 1'b1);
      end
      if (!beat.sop && !open) begin
        return;
      end
      if (beat.sop) begin
        open = 1'b1;
        current = null;
        current_beats = 0;
        current_counted = 1'b0;
        current_kept = 1'b0;
        current_parity_bad = 1'b0;
        current_after_two = after_two;
        current_bytes.delete();
        current_vl = int'(beat.data[255:252]);
        rx_started++;
        count[CNT_RX_PACKETS]++;
      end

      for (int i = 0; i < 32; i++) begin
        current_bytes.push_back(beat_byte(beat.data, i));
      end
      if (beat.par != lane_parity(beat.data)) begin
        current_parity_bad = 1'b1;
      end
      // credits are charged per block at its first beat
      if (current_vl < DATA_VLS && current_beats % 2 == 0) begin
        abr[current_vl] = (abr[current_vl] + 1) % CREDIT_MODULO;
      end
      current_beats++;

      if (current_beats == 2 && !beat.eop) begin
        decide(cycle, 1'b0);
        current_counted = 1'b1;
        if (current != null) begin
          current.sop_cycle = cycle - 1;
          current.beat_cycle.push_back(cycle - 1);
          current.beat_cycle.push_back(cycle);
          current.bytes = current_bytes;
          if (current.routed) begin
            current.blocks_held = 1;
            held_in++;
            held_in_vl[current.vl]++;
          end
        end
      end else if (current != null && current_kept && current_beats > 2) begin
        current.beat_cycle.push_back(cycle);
        for (int i = 0; i < 32; i++) begin
          current.bytes.push_back(beat_byte(beat.data, i));
        end
        if (current.routed && current_beats % 2 == 1) begin
          current.blocks_held++;
          held_in++;
          held_in_vl[current.vl]++;
        end
        // the rest of a packet already cut at egress is freed as each block completes
        if (current.free_at_rx_end && current_beats % 2 == 0) begin
          free_blocks(current, current_beats / 2 - current.blocks_freed);
        end
      end

      if (beat.eop) begin
        end_packet(cycle, beat.err, int'(beat.empty), 1'b0);
      end
    endfunction

    // Stops a packet that a reset cut at the pins of the bench.
    function void cut_rx();
      open = 1'b0;
    endfunction

    // REQUESTS AND GRANTS
    // The result of a packet open at exactly two beats waits for its third
    // beat, so a late third beat moves the deadline to that beat plus its
    // own cap. The beat and the request both cross the top's buses.
    function longint third_beat_deadline(ipp_entry entry);
      return entry.beat_cycle[2] + third_beat_cap + 2 * bus_cycles;
    endfunction

    function bit third_beat_decides(ipp_entry entry);
      return entry.beat_cycle.size() >= 3 && third_beat_deadline(entry) > entry.sop_cycle + lookup_cap;
    endfunction

    function longint deadline(ipp_entry entry);
      return third_beat_decides(entry) ? third_beat_deadline(entry) : entry.sop_cycle + lookup_cap;
    endfunction

    // A packet still at two beats has no deadline yet, as its third beat is still to come.
    function bit past_deadline(ipp_entry entry, longint cycle);
      return entry.beat_cycle.size() >= 3 && cycle > deadline(entry);
    endfunction

    function void on_request(longint cycle, int vl, int oport, int sl, int beats, int tag, bit slot_ok);
      ipp_entry entry;
      int       latency;
      requests++;
      if (check_slot && !slot_ok) begin
        error($sformatf("request at cycle %0d without a slot two cycles before", cycle));
      end
      if (vl >= DATA_VLS || waiting[vl].size() == 0) begin
        error($sformatf("request at cycle %0d on VL %0d tag %0d matches no packet", cycle, vl, tag));
        return;
      end
      entry = waiting[vl][0];
      waiting[vl].delete(0);
      foreach (outstanding[i]) begin
        if (outstanding[i].tag == tag) begin
          error($sformatf("request at cycle %0d reuses outstanding tag %0d", cycle, tag));
        end
      end
      if (oport != entry.oport || sl != entry.sl || beats != entry.req_beats) begin
        error($sformatf("request at cycle %0d VL %0d: oport %0d sl %0d beats %0d, expected %0d %0d %0d (packet %0d)",
                        cycle, vl, oport, sl, beats, entry.oport, entry.sl, entry.req_beats, entry.id));
      end
      entry.tag = tag;
      entry.requested = 1'b1;
      entry.req_cycle = cycle;
      latency = int'(cycle - entry.sop_cycle);
      if (entry.held_back) begin
        held_back++;
      end
      if (check_lookup && (entry.held_back || entry.backlogged) && cycle > deadline(entry)) begin
        excused++;
        if (!entry.held_back) begin
          excused_backlog++;
        end
        if (latency > worst_excused) begin
          worst_excused = latency;
          if (entry.held_back) begin
            worst_excused_text = $sformatf("packet %0d VL %0d: first beat %0d, its VL last full at the partition %0d, request %0d, %0d cycles",
                                           entry.id, entry.vl, entry.sop_cycle, entry.held_cycle - bus_cycles,
                                           cycle, latency);
          end else begin
            worst_excused_text = $sformatf("packet %0d VL %0d: first beat %0d, behind the request of packet %0d at %0d, request %0d, %0d cycles",
                                           entry.id, entry.vl, entry.sop_cycle, entry.backlog_id, entry.backlog_cycle,
                                           cycle, latency);
          end
        end
      end else if (check_lookup) begin
        if (third_beat_decides(entry)) begin
          third_beat_late++;
          if (cycle - entry.beat_cycle[2] > max_third_beat) begin
            max_third_beat = int'(cycle - entry.beat_cycle[2]);
          end
        end else if (latency > max_lookup) begin
          max_lookup = latency;
        end
        if (cycle > deadline(entry)) begin
          late_request(cycle, entry);
        end
      end
      request_log.push_back('{cycle, vl, entry.id, entry.held_back});
      while (request_log.size() > 64) begin
        request_log.delete(0);
      end
      last_request_vl[vl] = cycle;
      outstanding.push_back(entry);
      if (outstanding.size() > REQ_LIMIT) begin
        error($sformatf("%0d requests outstanding at cycle %0d", outstanding.size(), cycle));
      end
      if (outstanding.size() > max_outstanding) begin
        max_outstanding = outstanding.size();
      end
      if (outstanding_on(vl) > REQ_VL_LIMIT) begin
        error($sformatf("%0d requests outstanding on VL %0d at cycle %0d", outstanding_on(vl), vl, cycle));
      end
      if (outstanding_on(vl) > max_outstanding_vl[vl]) begin
        max_outstanding_vl[vl] = outstanding_on(vl);
      end
    endfunction

    // A packet that missed its deadline with a request of its VL always free
    // and no older request waiting to be sent.
    function void late_request(longint cycle, ipp_entry entry);
      int     others;
      longint due;
      string  text;
      due = deadline(entry);
      others = 0;
      text = "";
      foreach (request_log[i]) begin
        if (request_log[i].cycle > due - 12 && request_log[i].cycle < cycle) begin
          text = {text, $sformatf(" %0d:VL%0d/packet %0d", request_log[i].cycle, request_log[i].vl, request_log[i].id)};
          if (request_log[i].held_back) begin
            text = {text, "/held"};
          end
          if (request_log[i].cycle > due - 2) begin
            others++;
          end
        end
      end
      if (third_beat_decides(entry)) begin
        error($sformatf("packet %0d VL %0d: %0d cycles from third beat to request, cap %0d, with a request of its VL free and no backlog",
                        entry.id, entry.vl, cycle - entry.beat_cycle[2], third_beat_cap + 2 * bus_cycles));
      end else begin
        error($sformatf("packet %0d VL %0d: %0d cycles from first beat to request, cap %0d, with a request of its VL free and no backlog",
                        entry.id, entry.vl, cycle - entry.sop_cycle, lookup_cap));
      end
      if (error_prints < 30) begin
        $display("  packet %0d at the bench pins: first beat %0d, second beat %0d, third beat %0d, last beat %0d, deadline %0d, request %0d",
                 entry.id, entry.sop_cycle, entry.beat_cycle[1],
                 (entry.beat_cycle.size() >= 3) ? entry.beat_cycle[2] : -1,
                 entry.beat_cycle[entry.beat_cycle.size()-1], due, cycle);
        $display("  %0d requests outstanding (%0d on its VL), %0d requests from cycle %0d on, previous request on its VL %0d, its VL last full at the partition %0d",
                 outstanding.size(), outstanding_on(entry.vl), others, due - 1,
                 last_request_vl[entry.vl], last_full[entry.vl]);
        $display("  requests from cycle %0d on:%s", due - 11, text);
      end
    endfunction

    // Returns 0 for a grant that matches no outstanding request. A request
    // counts only once it has left the partition before the grant reaches
    // it, so one that leaves in the grant's own cycle is not yet outstanding.
    function bit on_grant(longint cycle, int vl, int tag);
      event_t grant;
      grant.cycle = cycle;
      grant.vl = vl;
      foreach (outstanding[i]) begin
        if (outstanding[i].vl == vl && outstanding[i].tag == tag
            && outstanding[i].req_cycle < cycle + 2 * bus_cycles) begin
          recent_grants.push_back(grant);
          outstanding[i].grant_cycle = cycle;
          outstanding[i].due_cycle = cycle + grant_to_sop;
          granted.push_back(outstanding[i]);
          outstanding.delete(i);
          return 1'b1;
        end
      end
      count[CNT_BAD_GRANT]++;
      return 1'b0;
    endfunction

    // TRANSMIT
    function void free_blocks(ipp_entry entry, int number);
      if (number <= 0) begin
        return;
      end
      entry.blocks_freed += number;
      freed += number;
      freed_vl[entry.vl] += number;
    endfunction

    // STALL CUT
    // Egress cuts the packet that it sends once the next beat has been held
    // back STALL_CYCLES after the previous one while another grant waits,
    // and never before the grant has waited STALL_GRANT_CYCLES. The held
    // beat is the newest that has arrived, since each beat is published
    // only once the next one or the end has come.
    function longint stall_due();
      longint by_beat;
      longint by_grant;
      by_beat = sending.tx_cycle[sending.tx_cycle.size()-1] + STALL_CYCLES;
      by_grant = granted[0].grant_cycle + STALL_GRANT_CYCLES + 2 * bus_cycles;
      return (by_beat > by_grant) ? by_beat : by_grant;
    endfunction

    // Nothing that frees beat index, the next beat or the packet's end, has reached the pins by this cycle.
    function bit held_until(int index, longint cycle);
      if (sending.beat_cycle.size() > index + 1 && sending.beat_cycle[index+1] <= cycle) begin
        return 1'b0;
      end
      return !sending.rx_done || sending.rx_end_cycle > cycle;
    endfunction

    // A beat or an end that comes within the cap ahead of the cut may still
    // lose the race against it, so only the cycles up to the due cycle count.
    function void check_stall(longint cycle);
      longint due;
      if (sending == null || sending.stall_missed || sending.tx_cycle.size() == 0 || granted.size() == 0) begin
        return;
      end
      due = stall_due();
      if (cycle <= due + STALL_WINDOW || sending.beat_cycle.size() <= sent_beats || !held_until(sent_beats, due)) begin
        return;
      end
      sending.stall_missed = 1'b1;
      error($sformatf("packet %0d VL %0d not cut by cycle %0d: beat %0d held since beat %0d left at %0d, packet %0d granted at %0d waits, cut due %0d",
                      sending.id, sending.vl, cycle, sent_beats, sent_beats - 1,
                      sending.tx_cycle[sending.tx_cycle.size()-1], granted[0].id, granted[0].grant_cycle, due));
    endfunction

    function void on_tx(longint cycle, beat_t beat);
      int           index;
      int           compare;
      int           position;
      byte unsigned expected;
      bit [15:0]    crc;
      longint       due;
      bit           stall;
      if (beat.par != lane_parity(beat.data)) begin
        error($sformatf("xbar_tx_par %02h at cycle %0d, data gives %02h", beat.par, cycle, lane_parity(beat.data)));
      end
      if (beat.sop) begin
        if (sending != null) begin
          error($sformatf("sop at cycle %0d inside packet %0d", cycle, sending.id));
        end
        if (granted.size() == 0) begin
          error($sformatf("sop at cycle %0d with no granted packet", cycle));
          return;
        end
        sending = granted[0];
        granted.delete(0);
        sent_beats = 0;
        if (cycle != ((sending.due_cycle > last_eop_cycle + 1) ? sending.due_cycle : last_eop_cycle + 1)) begin
          error($sformatf("packet %0d VL %0d tag %0d: sop at cycle %0d, grant due %0d, last eop %0d%s",
                          sending.id, sending.vl, sending.tag, cycle, sending.due_cycle, last_eop_cycle,
                          (last_sent == null) ? "" : $sformatf(" of packet %0d (%0d of %0d beats, bad %0d)",
                          last_sent.id, last_sent.tx_beats, last_sent.req_beats, last_sent.bad)));
        end
      end
      if (sending == null) begin
        error($sformatf("beat without sop at cycle %0d", cycle));
        return;
      end

      index = sent_beats;
      due = (beat.eop && sending.tx_cycle.size() > 0 && granted.size() > 0) ? stall_due() : -1;
      stall = due >= 0 && cycle >= due && held_until(index, cycle - HELD_BEAT_CAP - 2 * bus_cycles);
      if (index >= sending.beat_cycle.size() || sending.beat_cycle[index] >= cycle) begin
        error($sformatf("packet %0d beat %0d sent at cycle %0d before it was received", sending.id, index, cycle));
      end else begin
        // compare the bytes that are defined for this packet
        if (stall) begin
          compare = 32 * (index + 1);
        end else if (!sending.rx_done) begin
          compare = 4 * sending.pkt_len;
        end else if (sending.length_bad || sending.truncated || sending.size_bad) begin
          compare = (sending.length < 32 * sending.req_beats) ? sending.length : 32 * sending.req_beats;
          if (sending.size_bad && 4 * sending.pkt_len + 2 < compare) begin
            compare = 4 * sending.pkt_len + 2;
          end
          compare -= 2;
        end else begin
          compare = sending.length;
        end
        for (int i = 0; i < 32; i++) begin
          position = 32 * index + i;
          if (position >= compare) begin
            break;
          end
          expected = rewritten(position);
          if (!stall && sending.rx_done && position >= sending.length - 2
              && !(sending.length_bad || sending.truncated || sending.size_bad)) begin
            crc = output_vcrc();
            expected = (position == sending.length - 2) ? crc[15:8] : crc[7:0];
          end
          if (beat_byte(beat.data, i) != expected) begin
            error($sformatf("packet %0d beat %0d byte %0d: %02h, expected %02h (cycle %0d)",
                            sending.id, index, position, beat_byte(beat.data, i), expected, cycle));
            break;
          end
        end
      end
      sending.tx_cycle.push_back(cycle);
      sent_beats++;
      delivered_beats++;
      if (sent_beats % 2 == 0) begin
        free_blocks(sending, 1);
      end

      if (beat.eop) begin
        finish_tx(cycle, beat, stall, due);
      end else if (!sending.length_bad && sent_beats >= sending.req_beats) begin
        error($sformatf("packet %0d longer than its %0d beats at cycle %0d", sending.id, sending.req_beats, cycle));
      end
    endfunction

    // A stall cut ends on the held beat, which on_tx has already matched
    // with the newest beat received, so only its marking is left to check.
    function void finish_tx(longint cycle, beat_t beat, bit stall, longint due);
      int    expected_beats;
      string held;
      expected_beats = sending.rx_done ? sending.beat_cycle.size() : sending.req_beats;
      if (expected_beats > sending.req_beats) begin
        expected_beats = sending.req_beats;
      end
      if (stall) begin
        stall_cuts++;
        sending.stall_cut = 1'b1;
        if (!beat.err || beat.empty != 4'd0) begin
          error($sformatf("packet %0d cut after %0d held cycles at cycle %0d: xbar_tx_bad %0d empty %0d, expected 1 and 0",
                          sending.id, cycle - sending.tx_cycle[sending.tx_cycle.size()-2], cycle, beat.err, beat.empty));
        end
        if (cycle > due + STALL_WINDOW && !sending.stall_missed) begin
          error($sformatf("packet %0d cut at cycle %0d, due %0d", sending.id, cycle, due));
        end
      end else begin
        held = (due < 0) ? ", no grant waiting" : $sformatf(", %0d cycles after its previous beat, cut due %0d",
                                                            cycle - sending.tx_cycle[sending.tx_cycle.size()-2], due);
        if (!sending.rx_done && !(sending.beat_cycle.size() >= sending.req_beats)) begin
          error($sformatf("packet %0d ended at cycle %0d after %0d beats before its last beat arrived%s",
                          sending.id, cycle, sent_beats, held));
        end
        if (sent_beats != expected_beats) begin
          error($sformatf("packet %0d sent %0d beats, expected %0d", sending.id, sent_beats, expected_beats));
        end
        // still open at the pins past its length, so it is cut and bad
        if (!sending.rx_done) begin
          sending.bad = 1'b1;
          sending.length_bad = 1'b1;
        end
        if (beat.err != sending.bad) begin
          error($sformatf("packet %0d xbar_tx_bad %0d, expected %0d (cycle %0d)", sending.id, beat.err, sending.bad, cycle));
        end
        if (!sending.bad && int'(beat.empty) != (32 * sent_beats - sending.length) / 2) begin
          error($sformatf("packet %0d empty %0d, expected %0d", sending.id, beat.empty, (32 * sent_beats - sending.length) / 2));
        end
      end
      sending.tx_bad = beat.err;
      if (sending.rx_done) begin
        free_blocks(sending, blocks_of(sending.beat_cycle.size()) - sending.blocks_freed);
      end else begin
        sending.free_at_rx_end = 1'b1;
        free_blocks(sending, sending.beat_cycle.size() / 2 - sending.blocks_freed);
      end
      count[CNT_TX_PACKETS]++;
      delivered++;
      delivered_vl[sending.vl]++;
      last_eop_cycle = cycle;
      sending.tx_beats = sent_beats;
      last_sent = sending;
      sending = null;
    endfunction

    // Cuts the open packet at a core reset.
    function void cut_tx();
      sending = null;
    endfunction

    function byte unsigned rewritten(int position);
      case (position)
        1:  return {4'(sending.sl), sending.bytes[1][3:0]};
        2:  return 8'(sending.dlid >> 8);
        3:  return 8'(sending.dlid);
        6:  return tables.slid[sending.oport][15:8];
        7:  return tables.slid[sending.oport][7:0];
        15: return 8'(sending.bytes[15] - 1);
        default: return sending.bytes[position];
      endcase
    endfunction

    function bit [15:0] output_vcrc();
      bit [15:0] crc;
      crc = 16'hFFFF;
      for (int i = 0; i < sending.length - 2; i++) begin
        crc = crc16_byte(crc, rewritten(i));
      end
      return ~crc;
    endfunction

    // CREDITS
    function void on_credit(longint cycle, int vl, int value);
      int     step;
      int     sum;
      raise_t raise;
      if (vl >= DATA_VLS) begin
        error($sformatf("credit update on VL %0d", vl));
        return;
      end
      if (!ever_enabled) begin
        error($sformatf("credit update on VL %0d at cycle %0d before any enable since reset", vl, cycle));
      end
      step = limit_seen[vl] ? credit_diff(value, limit[vl]) : 1;
      if (limit_seen[vl] && step < 0) begin
        error($sformatf("VL %0d limit lowered from %0d to %0d at cycle %0d", vl, limit[vl], value, cycle));
      end
      if (step > 0 && limit_seen[vl] && !enabled && !settling) begin
        error($sformatf("VL %0d limit raised to %0d at cycle %0d while disabled", vl, value, cycle));
      end
      limit[vl] = value;
      limit_seen[vl] = 1'b1;
      updates[vl]++;
      if (step > 0 && unused(vl) > vl_max[vl]) begin
        error($sformatf("VL %0d limit %0d at cycle %0d leaves the partner %0d unused credits, maximum %0d",
                        vl, value, cycle, unused(vl), vl_max[vl]));
      end
      if (step > 0) begin
        sum = 0;
        for (int v = 0; v < DATA_VLS; v++) begin
          sum += unused(v);
        end
        if (sum > max_sum_unused) begin
          max_sum_unused = sum;
        end
        raise.cycle = cycle;
        raise.vl = vl;
        raise.sum_unused = sum;
        raise.unused = unused(vl);
        raise.held_in = held_in;
        raise.held_in_vl = held_in_vl[vl];
        raise.open_blocks = (cycle - open_block_cycle[vl] <= credit_lag) ? 1 : 0;
        raises.push_back(raise);
      end
    endfunction

    // Room for one more request on this VL: its own request, or one of the
    // shared ones up to five in flight.
    static function bit request_room(int out [DATA_VLS], int vl);
      int shared;
      int total;
      shared = 0;
      total = 0;
      for (int v = 0; v < DATA_VLS; v++) begin
        total += out[v];
        if (out[v] > 1) begin
          shared += out[v] - 1;
        end
      end
      return total < REQ_LIMIT && (out[vl] == 0 || (out[vl] < REQ_VL_LIMIT && shared < REQ_LIMIT - DATA_VLS));
    endfunction

    // The request rule holds a packet back in any cycle up to its deadline
    // in which it is at the partition, not yet requested, and its VL has no
    // request left. The partition sees a grant 2*bus_cycles after the bench
    // does, and sends a request that many cycles before the bench sees it,
    // so its own view is taken here for the cycle bus_cycles ago.
    function void mark_held_back(longint cycle);
      int out [DATA_VLS];
      while (recent_grants.size() > 0 && recent_grants[0].cycle <= cycle - 2 * bus_cycles) begin
        recent_grants.delete(0);
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        out[v] = outstanding_on(v);
      end
      foreach (recent_grants[i]) begin
        out[recent_grants[i].vl]++;
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        request_free[v] = request_room(out, v);
        if (!request_free[v]) begin
          last_full[v] = cycle - bus_cycles;
          foreach (waiting[v][i]) begin
            if (cycle >= waiting[v][i].sop_cycle + 2 * bus_cycles && !past_deadline(waiting[v][i], cycle)) begin
              waiting[v][i].held_back = 1'b1;
              waiting[v][i].held_cycle = cycle;
            end
          end
        end
      end
    endfunction

    // A grant hold is backpressure, and the requests it held back are sent
    // one at a time once their VLs have room again. Until that backlog is
    // gone, packets that arrived after it may miss the cap. A request is in
    // the backlog when its VL has room and its packet was held back or is
    // already past its own deadline.
    function void mark_backlog(longint cycle);
      ipp_entry oldest;
      oldest = null;
      for (int v = 0; v < DATA_VLS; v++) begin
        if (request_free[v]) begin
          foreach (waiting[v][i]) begin
            if (waiting[v][i].held_back || past_deadline(waiting[v][i], cycle)) begin
              if (oldest == null || waiting[v][i].id < oldest.id) begin
                oldest = waiting[v][i];
              end
              break;
            end
          end
        end
      end
      if (oldest == null) begin
        return;
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        foreach (waiting[v][i]) begin
          if (waiting[v][i].id > oldest.id && !waiting[v][i].backlogged) begin
            waiting[v][i].backlogged = 1'b1;
            waiting[v][i].backlog_cycle = cycle;
            waiting[v][i].backlog_id = oldest.id;
          end
        end
      end
    endfunction

    // Raises are judged a few cycles late, once the blocks freed before
    // the raise have left at the pins. The block holding the newest beat of
    // a kept packet still open is not held for the VL's maximum, and it is
    // left out for credit_lag cycles after, as the raise was decided earlier.
    // The port may also leave out the block of a first beat that waits for
    // its drop decision, which it has not yet counted in abr. This model
    // counts every block at its first beat, so that block is already out of
    // unused here and needs no allowance of its own.
    function void tick(longint cycle);
      raise_t raise;
      longint held;
      longint held_vl;
      if (open && current != null && current_kept && current.routed && current.blocks_held > current.blocks_freed) begin
        open_block_cycle[current.vl] = cycle;
      end
      mark_held_back(cycle);
      mark_backlog(cycle);
      check_stall(cycle);
      while (raises.size() > 0 && raises[0].cycle + credit_lag <= cycle) begin
        raise = raises[0];
        raises.delete(0);
        held = raise.held_in - freed;
        held_vl = raise.held_in_vl - freed_vl[raise.vl] - raise.open_blocks;
        if (held < 0) begin
          held = 0;
        end
        if (held_vl < 0) begin
          held_vl = 0;
        end
        if (raise.sum_unused > BLOCKS - held) begin
          error($sformatf("raise on VL %0d at cycle %0d: unused credits %0d over %0d free blocks",
                          raise.vl, raise.cycle, raise.sum_unused, BLOCKS - held));
        end
        if (held_vl + raise.unused > vl_max[raise.vl]) begin
          error($sformatf("raise on VL %0d at cycle %0d: %0d held and %0d unused over its maximum %0d",
                          raise.vl, raise.cycle, held_vl, raise.unused, vl_max[raise.vl]));
        end
      end
    endfunction

    // Counter misses are printed past the limit on errors, because they
    // come at the end of a run whose earlier errors may have used it up.
    function void check_counters(int values[COUNTERS], string where);
      for (int i = 0; i < COUNTERS; i++) begin
        if (values[i] != int'(count[i] & 'hFFFF)) begin
          errors++;
          $display("ERROR %s: %s: counter %s reads %0d, expected %0d", name, where, counter_name(i), values[i],
                   count[i] & 'hFFFF);
        end
      end
    endfunction
  endclass

  // RATE WINDOW
  // Runs from the first beat delivered after open() to the last one
  // before close(), so an output that never idles gives one beat a cycle.
  class ipp_rate_window;
    bit     active;
    longint first_cycle;
    longint last_cycle;
    longint beats;
    longint idle_at[$];        // cycles in which the output idled, from the first beat

    function void open();
      active = 1'b1;
      first_cycle = -1;
      last_cycle = -1;
      beats = 0;
      idle_at.delete();
    endfunction

    function void close();
      active = 1'b0;
    endfunction

    function void on_beat(longint cycle);
      if (!active) begin
        return;
      end
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end else begin
        for (longint idle = last_cycle + 1; idle < cycle; idle++) begin
          idle_at.push_back(idle - first_cycle);
        end
      end
      last_cycle = cycle;
      beats++;
    endfunction

    function string idle_text();
      string text;
      text = "";
      foreach (idle_at[i]) begin
        if (i < 12) begin
          text = {text, $sformatf(" %0d", idle_at[i])};
        end
      end
      return (idle_at.size() == 0) ? " none" : text;
    endfunction

    function longint cycles();
      return (beats == 0) ? 0 : last_cycle - first_cycle + 1;
    endfunction

    function real gbps(real period_ns);
      return (beats == 0) ? 0.0 : 256.0 * real'(beats) / (real'(cycles()) * period_ns);
    endfunction
  endclass

  // SENDER
  // The link partner and the MAC of one port. The partner spends credits
  // as the MAC advertises them and sends one beat a cycle when it can. The
  // MAC turns the port's limits into FCCL with the partner's FCTBS, which
  // it takes from a flow-control packet after every packet.
  class ipp_mac_source;
    ipp_random    rng;
    ipp_packet    queue[$];
    bit           respect_credits;
    bit           reorder;
    bit           paused;
    int           abr [DATA_VLS];        // blocks passed to the port
    int           fctbs [DATA_VLS];      // blocks the partner has sent
    int           offset [DATA_VLS];     // FCTBS less abr at the last flow-control packet
    int           limit [DATA_VLS];
    bit           limit_seen [DATA_VLS];
    longint       lost_blocks;
    ipp_packet    current;
    int           beat_index;
    int           idled;
    longint       busy_cycles;
    longint       idle_cycles;
    longint       sent_packets;

    function new(ipp_random generator);
      rng = generator;
      respect_credits = 1'b1;
      reset();
    endfunction

    function void reset();
      foreach (abr[v]) begin
        abr[v] = 0;
        fctbs[v] = 0;
        offset[v] = 0;
        limit[v] = 0;
        limit_seen[v] = 1'b0;
      end
      current = null;
    endfunction

    // Blocks that reach the port, also from beats driven around the sender.
    function void charge(int vl, int blocks);
      if (vl < DATA_VLS) begin
        abr[vl] = (abr[vl] + blocks) % CREDIT_MODULO;
        fctbs[vl] = (fctbs[vl] + blocks) % CREDIT_MODULO;
      end
    endfunction

    function void flow_control(int vl);
      offset[vl] = (fctbs[vl] - abr[vl]) & (CREDIT_MODULO - 1);
    endfunction

    function int fccl(int vl);
      return (limit[vl] + offset[vl]) % CREDIT_MODULO;
    endfunction

    function void on_credit(int vl, int value);
      if (vl < DATA_VLS) begin
        limit[vl] = value;
        limit_seen[vl] = 1'b1;
      end
    endfunction

    function int available(int vl);
      int value;
      if (vl >= DATA_VLS || !respect_credits) begin
        return 1 << 20;
      end
      if (!limit_seen[vl]) begin
        return 0;
      end
      value = credit_diff(fccl(vl), fctbs[vl]);
      return (value < 0) ? 0 : value;
    endfunction

    function bit fits(ipp_packet packet);
      return packet.stray || packet.blocks() <= available(packet.vl);
    endfunction

    function int backlog();
      return queue.size() + ((current != null) ? 1 : 0);
    endfunction

    // The beat to drive for the next edge.
    function beat_t step();
      beat_t beat;
      beat.valid = 1'b0;
      beat.data = '0;
      beat.sop = 1'b0;
      beat.eop = 1'b0;
      beat.err = 1'b0;
      beat.empty = '0;
      beat.par = '0;
      if (paused) begin
        return beat;
      end
      if (current == null && queue.size() > 0) begin
        foreach (queue[i]) begin
          if (fits(queue[i])) begin
            current = queue[i];
            queue.delete(i);
            beat_index = 0;
            idled = 0;
            break;
          end
          if (!reorder) begin
            break;
          end
        end
      end
      if (current == null) begin
        idle_cycles++;
        return beat;
      end
      if (current.idle_before.exists(beat_index) && idled < current.idle_before[beat_index]) begin
        idled++;
        idle_cycles++;
        return beat;
      end
      if (beat_index > 0 && current.gap_percent > 0 && rng.chance(current.gap_percent)) begin
        idle_cycles++;
        return beat;
      end
      idled = 0;
      beat = current.beat(beat_index);
      if (!current.stray && beat_index % 2 == 0) begin
        charge(current.vl, 1);
      end
      busy_cycles++;
      beat_index++;
      if (beat_index == current.arriving()) begin
        if (!current.stray && current.vl < DATA_VLS) begin
          lost_blocks += current.blocks() - blocks_of(beat_index);
          fctbs[current.vl] = (fctbs[current.vl] + current.blocks() - blocks_of(beat_index)) % CREDIT_MODULO;
          flow_control(current.vl);
        end
        current.sent = 1'b1;
        sent_packets++;
        current = null;
      end
      return beat;
    endfunction
  endclass

  // SCHEDULER OF ONE PORT
  typedef struct packed {
    int     vl;
    int     tag;
    int     beats;
    int     oport;
    longint cycle;
  } request_t;

  class ipp_port_scheduler;
    int       grant_delay;
    bit       book;
    bit       hold [DATA_VLS];
    request_t pending[$];
    longint   tx_free;
    longint   grants;

    function new();
      grant_delay = 1;
      book = 1'b1;
    endfunction

    function void reset();
      pending.delete();
      tx_free = 0;
    endfunction

    function void on_request(longint cycle, int vl, int tag, int beats, int oport);
      request_t request;
      request.vl = vl;
      request.tag = tag;
      request.beats = beats;
      request.oport = oport;
      request.cycle = cycle;
      pending.push_back(request);
    endfunction

    // One grant for the next edge, oldest first, in request order per VL.
    function bit step(longint next_cycle, output int vl, output int tag);
      bit blocked [DATA_VLS];
      vl = 0;
      tag = 0;
      foreach (blocked[v]) begin
        blocked[v] = hold[v];
      end
      foreach (pending[i]) begin
        if (!blocked[pending[i].vl]) begin
          blocked[pending[i].vl] = 1'b1;
          if (next_cycle >= pending[i].cycle + grant_delay
              && (!book || next_cycle + GRANT_TO_SOP >= tx_free)) begin
            vl = pending[i].vl;
            tag = pending[i].tag;
            tx_free = ((next_cycle + GRANT_TO_SOP > tx_free) ? next_cycle + GRANT_TO_SOP : tx_free) + pending[i].beats;
            pending.delete(i);
            grants++;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction
  endclass

  // TRAFFIC
  typedef struct packed {
    bit [63:0] value;
    int        length;
    int        hop;
  } route_t;

  // Keys that hit a known prefix, with the bits below the prefix random.
  function automatic bit [63:0] key_under(ipp_random rng, bit [63:0] value, int length);
    bit [63:0] fill;
    fill = rng.next();
    if (length == 0) begin
      return fill;
    end
    if (length == 64) begin
      return value;
    end
    return (value & ~((64'd1 << (64 - length)) - 64'd1)) | (fill & ((64'd1 << (64 - length)) - 64'd1));
  endfunction

  function automatic int packet_bytes_for_beats(int beats);
    return 32 * beats - 30;
  endfunction

endpackage
