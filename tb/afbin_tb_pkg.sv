// Archerfish-BIN bench helpers
package afbin_tb_pkg;

  // register addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_GUARD_X = 12'h008;
  localparam logic [11:0] ADDR_GUARD_Y = 12'h00C;
  localparam logic [11:0] ADDR_PROBE_ID = 12'h010;
  localparam logic [11:0] ADDR_PROBE_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_PRIMS = 12'h020;
  localparam logic [11:0] ADDR_PAIRS = 12'h024;
  localparam logic [11:0] ADDR_BEATS = 12'h028;
  localparam logic [11:0] ADDR_BATCHES = 12'h02C;
  localparam logic [11:0] ADDR_PLANE = 12'h800;

  // register fields
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_FLUSH = 1;
  localparam int CTRL_COMMIT = 2;
  localparam int STATUS_INDEX = 0;
  localparam int STATUS_TABLES_VALID = 1;
  localparam int STATUS_COMMIT_PENDING = 2;
  localparam int STATUS_INDEX_KNOWN = 3;
  localparam int STATUS_ENABLED = 4;
  localparam int STATUS_BUSY = 5;

  localparam logic [31:0] FP32_ONE = 32'h3F800000;
  localparam logic [31:0] FP32_FOUR = 32'h40800000;

  // guard-band factor 4.0 in units of 1/2048
  localparam int GUARD_RESET = 8192;

  // table set code for a buffer word that the bench has not written
  localparam int SET_UNKNOWN = 15;

  // Directed primitive. Vertices are in quarter pixels of an unshifted,
  // unmirrored viewport (0 to 4095), w is 1.0 and z is zq/4096, so every
  // step of the lane arithmetic is exact and the bench predicts it without FP32.
  typedef struct packed {
    logic [7:0][3:0] table_sets;
    logic [7:0] flags;
    logic [7:0] mask;
    logic [15:0] id;
    logic [2:0][11:0] qx;
    logic [2:0][11:0] qy;
    logic [2:0][11:0] zq;
  } item_t;

  typedef item_t item_list_t[$];

  // where the next random primitive goes, and its ID
  typedef struct packed {
    int cell_x;
    int cell_y;
    logic [15:0] next_id;
  } maker_t;
  typedef logic [271:0] beat_list_t[$];

  // one list entry of the release order
  typedef struct packed {
    logic [31:0] key;
    logic extended;
    logic [255:0] first_record;
    logic [255:0] second_record;
  } entry_t;

  typedef entry_t entry_list_t[$];

  // exact FP32 of value / 2^fraction_bits, magnitude below 2^24
  function automatic logic [31:0] fp32_of_fixed(longint value, int fraction_bits);
    logic sign;
    longint magnitude;
    int msb;
    logic [7:0] exponent;
    logic [22:0] fraction;
    if (value == 0) return 32'h0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    msb = 0;
    for (int i = 0; i < 24; i++) begin
      if (magnitude[i]) msb = i;
    end
    exponent = 8'(127 + msb - fraction_bits);
    fraction = 23'(magnitude << (23 - msb));
    return {sign, exponent, fraction};
  endfunction

  // viewport offset of a table set, in bins
  function automatic int table_shift(int set, int viewport, bit vertical);
    if (vertical) return ((viewport * 5 + set * 3 + 1) % 9) - 4;
    return ((viewport * 3 + set * 5) % 9) - 4;
  endfunction

  // mirrored scale of a table set
  function automatic int table_sign(int set, int viewport, bit vertical);
    if (vertical) return ((viewport + set) % 4 == 3) ? -1 : 1;
    return ((viewport + 2 * set) % 3 == 1) ? -1 : 1;
  endfunction

  // plane table word: 0 holds A, B; 1 holds sx, sy; 2 holds ox, oy
  function automatic logic [63:0] table_word(int set, int viewport, int word);
    logic [31:0] low;
    logic [31:0] high;
    low = 32'h0;
    high = 32'h0;
    if (word == 1) begin
      low = fp32_of_fixed(512 * table_sign(set, viewport, 0), 0);
      high = fp32_of_fixed(512 * table_sign(set, viewport, 1), 0);
    end
    if (word == 2) begin
      low = fp32_of_fixed(512 + 64 * table_shift(set, viewport, 0), 0);
      high = fp32_of_fixed(512 + 64 * table_shift(set, viewport, 1), 0);
    end
    return {high, low};
  endfunction

  // APB address of one half of a plane table word
  function automatic logic [11:0] plane_address(int viewport, int word, int half);
    return ADDR_PLANE | 12'(viewport << 5) | 12'(word << 3) | 12'(half << 2);
  endfunction

  // geo_data of a directed primitive
  function automatic logic [415:0] item_data(item_t item);
    logic [415:0] data;
    for (int i = 0; i < 3; i++) begin
      data[128 * i +: 32] = fp32_of_fixed(longint'(item.qx[i]) - 2048, 11);
      data[128 * i + 32 +: 32] = fp32_of_fixed(longint'(item.qy[i]) - 2048, 11);
      data[128 * i + 64 +: 32] = fp32_of_fixed(longint'(item.zq[i]), 12);
      data[128 * i + 96 +: 32] = FP32_ONE;
    end
    data[399:384] = item.id;
    data[407:400] = item.mask;
    data[415:408] = item.flags;
    return data;
  endfunction

  // screen position in 1/256 pixel of one coordinate in one viewport
  function automatic longint screen_position(int quarter, int set, int viewport, bit vertical);
    return longint'(table_sign(set, viewport, vertical) * (quarter - 2048) + 2048
                    + 256 * table_shift(set, viewport, vertical)) * 64;
  endfunction

  // pair of one primitive and one viewport, appended to entries
  function automatic void add_pair(item_t item, int order, int viewport, int guard_x, int guard_y,
                                   ref entry_list_t entries);
    int set;
    longint sx[3];
    longint sy[3];
    longint area;
    bit guard;
    logic [255:0] record;
    entry_t entry;
    set = int'(item.table_sets[viewport]);
    guard = 0;
    for (int i = 0; i < 3; i++) begin
      sx[i] = screen_position(int'(item.qx[i]), set, viewport, 0);
      sy[i] = screen_position(int'(item.qy[i]), set, viewport, 1);
      if ((int'(item.qx[i]) - 2048 > guard_x) || (2048 - int'(item.qx[i]) > guard_x)) guard = 1;
      if ((int'(item.qy[i]) - 2048 > guard_y) || (2048 - int'(item.qy[i]) > guard_y)) guard = 1;
    end

    // extended: whole viewport, homogeneous coordinates
    if (guard) begin
      entry.extended = 1'b1;
      entry.first_record = '0;
      entry.second_record = '0;
      for (int i = 0; i < 3; i++) begin
        record[127:0] = {FP32_ONE, fp32_of_fixed(longint'(item.zq[i]), 12),
                         fp32_of_fixed(sy[i], 8), fp32_of_fixed(sx[i], 8)};
        if (i < 2) entry.first_record[128 * i +: 128] = record[127:0];
        else entry.second_record[127:0] = record[127:0];
      end
      entry.second_record[143:128] = item.id;
      entry.second_record[151:144] = {5'b0, item.flags[2:0]};
      for (int bin = 0; bin < 256; bin++) begin
        entry.key = 32'(((viewport * 256 + bin) << 16) + order);
        entries.push_back(entry);
      end
      return;
    end

    // ordinary: zero area and facing culls
    area = (sx[1] - sx[0]) * (sy[2] - sy[0]) - (sx[2] - sx[0]) * (sy[1] - sy[0]);
    if (area == 0) return;
    if (item.flags[1] && area < 0) return;
    if (item.flags[2] && area > 0) return;
    entry.extended = 1'b0;
    entry.second_record = '0;
    entry.first_record = {item.id,
                          fp32_of_fixed(longint'(item.zq[2]), 12),
                          fp32_of_fixed(longint'(item.zq[1]), 12),
                          fp32_of_fixed(longint'(item.zq[0]), 12),
                          sy[2][23:0], sx[2][23:0], sy[1][23:0], sx[1][23:0], sy[0][23:0], sx[0][23:0]};
    entry.key = 32'(((viewport * 256 + int'(sy[0] >>> 14) * 16 + int'(sx[0] >>> 14)) << 16) + order);
    entries.push_back(entry);
  endfunction

  // release order of a closed batch
  function automatic void release_batch(entry_list_t entries, ref beat_list_t beats);
    entry_t sorted[$];
    entry_t entry;
    logic [4:0] flags;
    bit first;
    bit last;
    bit final_entry;
    int place;
    if (entries.size() == 0) begin
      beats.push_back({5'b10100, 3'd0, 8'd0, 256'd0});
      return;
    end

    // stable insertion sort on viewport, bin, order
    foreach (entries[i]) begin
      place = sorted.size();
      while (place > 0 && sorted[place - 1].key > entries[i].key) place--;
      sorted.insert(place, entries[i]);
    end

    foreach (sorted[i]) begin
      entry = sorted[i];
      first = (i == 0) || (sorted[i - 1].key[31:16] != entry.key[31:16]);
      last = (i == sorted.size() - 1) || (sorted[i + 1].key[31:16] != entry.key[31:16]);
      final_entry = (i == sorted.size() - 1);
      if (entry.extended) begin
        flags = {1'b0, 1'b1, 1'b0, 1'b0, first};
        beats.push_back({flags, entry.key[26:16], entry.first_record});
        flags = {1'b0, 1'b0, final_entry, last, 1'b0};
        beats.push_back({flags, entry.key[26:16], entry.second_record});
      end else begin
        flags = {1'b0, 1'b0, final_entry, last, first};
        beats.push_back({flags, entry.key[26:16], entry.first_record});
      end
    end
  endfunction

  // beats of a stream of primitives, with a flush token in front of item flush_position (none if negative)
  function automatic beat_list_t predict(item_list_t items, int flush_position, int guard_x, int guard_y);
    beat_list_t beats;
    entry_list_t entries;
    foreach (items[i]) begin
      if (i == flush_position) begin
        release_batch(entries, beats);
        entries.delete();
      end
      for (int viewport = 0; viewport < 8; viewport++) begin
        if (items[i].mask[viewport]) add_pair(items[i], i, viewport, guard_x, guard_y, entries);
      end
      if (items[i].flags[0]) begin
        release_batch(entries, beats);
        entries.delete();
      end
    end
    if (flush_position == items.size()) release_batch(entries, beats);
    return beats;
  endfunction

  // readable summary of one beat
  function automatic string beat_text(logic [271:0] beat);
    return $sformatf("viewport %0d bin %0d flags %b id %h record %h", beat[266:264], beat[263:256],
                     beat[271:267], beat[255:240], beat[255:0]);
  endfunction

  // Random one-bin primitive under the given table sets. Viewports whose tables are unknown stay
  // out of the mask.
  function automatic item_t random_item(bit end_of_batch, logic [7:0][3:0] sets, inout maker_t maker);
    item_t item;
    logic [7:0] allowed;
    int pick;
    int chance;
    for (int v = 0; v < 8; v++) allowed[v] = (sets[v] != 4'(SET_UNKNOWN));

    // corners inside one bin, sometimes the same bin as the last one
    if ($urandom_range(0, 99) >= 30) begin
      maker.cell_x = $urandom_range(4, 11);
      maker.cell_y = $urandom_range(4, 11);
    end
    for (int i = 0; i < 3; i++) begin
      item.qx[i] = 12'(maker.cell_x * 256 + 4 + $urandom_range(0, 247));
      item.qy[i] = 12'(maker.cell_y * 256 + 4 + $urandom_range(0, 247));
      item.zq[i] = 12'($urandom_range(1, 4095));
    end
    if ($urandom_range(0, 99) < 5) begin
      item.qx[2] = item.qx[0];
      item.qy[2] = item.qy[0];
    end

    // viewport mask
    chance = $urandom_range(0, 99);
    item.mask = 8'h0;
    if (chance >= 5 && chance < 12) item.mask = allowed;
    if (chance >= 12) begin
      for (int i = 0; i < $urandom_range(1, 3); i++) begin
        pick = $urandom_range(0, 7);
        item.mask[pick] = allowed[pick];
      end
    end

    // flags: reserved bits random, culls sometimes
    item.flags = {5'($urandom_range(0, 31)), 3'b000};
    chance = $urandom_range(0, 99);
    if (chance < 15) item.flags[1] = 1'b1;
    else if (chance < 25) item.flags[2] = 1'b1;
    item.flags[0] = end_of_batch;
    item.id = maker.next_id;
    maker.next_id++;
    item.table_sets = sets;
    return item;
  endfunction

  // index of the first difference of two beat lists, or -1
  function automatic int first_difference(beat_list_t want, beat_list_t got);
    for (int i = 0; i < want.size() || i < got.size(); i++) begin
      if (i >= want.size() || i >= got.size()) return i;
      if (want[i] !== got[i]) return i;
    end
    return -1;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic bit is_hex(string text);
    byte character;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F"))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string strip(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return text.substr(0, last);
  endfunction

endpackage
