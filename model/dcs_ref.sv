// ----------------------------------------------------------------------
// dcs_ref.sv
// Transaction reference model of one slice
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcs_ref;

  /*verilator no_inline_module*/

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  // order: 0 answered from the first read of the sector, in beat order
  //        1 answered from the second read after a double error
  //        2 side response, no order against beats, which takes in every
  //          answer to a faulted sector
  typedef struct packed {
    logic [7:0]   id;
    logic         sector;
    logic [3:0]   status;
    logic [18:0]  tag;
    logic [255:0] data;
    logic [1:0]   order;
  } response_t;

  typedef struct packed {
    logic [23:0]  set;
    logic         sector;
    logic [287:0] beat;
  } write_t;

  typedef struct packed {
    logic         line_valid;
    logic [1:0]   valid;
    logic [1:0]   dirty;
    logic [1:0]   poison;
    logic [18:0]  tag;
  } map_entry_t;

  typedef struct packed {
    logic [1:0]   outcome;
    logic [277:0] fields;
  } decoded_t;

  localparam logic [1:0] CLEAN     = 2'd0;
  localparam logic [1:0] CORRECTED = 2'd1;
  localparam logic [1:0] DOUBLE    = 2'd2;

  localparam logic [1:0] ORDER_BEAT   = 2'd0;
  localparam logic [1:0] ORDER_REREAD = 2'd1;
  localparam logic [1:0] ORDER_SIDE   = 2'd2;

  localparam logic [2:0] HIT    = 3'd0;
  localparam logic [2:0] MISS   = 3'd1;
  localparam logic [2:0] VICTIM = 3'd2;
  localparam logic [2:0] DONE   = 3'd3;
  localparam logic [2:0] POISON = 3'd4;

  localparam int MAP_SLOTS = 128;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  logic [287:0] array [logic [24:0]];
  map_entry_t   map [logic [23:0]];
  int unsigned  refused;
  int unsigned  codec_corrected;
  int unsigned  codec_uncorrectable;

  // results of the last request
  response_t    responses [$];
  write_t       writes [$];
  logic [1:0]   reads_first;
  logic [1:0]   reads_second;
  logic [1:0]   reads_fallback;

  initial begin
    refused             = 0;
    codec_corrected     = 0;
    codec_uncorrectable = 0;
    reads_first         = 0;
    reads_second        = 0;
    reads_fallback      = 0;
  end

  // ----------------------------------------------------------------------
  // Extended Hamming (288,278)
  // ----------------------------------------------------------------------

  // Data bit i sits at the i-th position that is not a power of two, so
  // the check bits are the XOR of the positions of the set data bits.
  function automatic int data_index(input int position);
    int log2;
    log2 = 0;
    while ((2 << log2) <= position)
      log2++;
    return position - log2 - 2;
  endfunction

  function automatic logic is_power_of_two(input int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic logic [8:0] position_sum288(input logic [277:0] fields);
    /*verilator no_inline_task*/
    logic [8:0] sum;
    int         index;
    sum   = 0;
    index = 0;
    for (int position = 1; position < 288; position++) begin
      if (!is_power_of_two(position)) begin
        if (fields[index])
          sum ^= 9'(position);
        index++;
      end
    end
    return sum;
  endfunction

  function automatic logic [287:0] encode288(input logic [277:0] fields);
    /*verilator no_inline_task*/
    logic [287:0] beat;
    beat             = '0;
    beat[277:0]      = fields;
    beat[286:278]    = position_sum288(fields);
    beat[287]        = ^beat[286:0];
    return beat;
  endfunction

  function automatic decoded_t decode288(input logic [287:0] beat);
    /*verilator no_inline_task*/
    decoded_t   result;
    logic [8:0] syndrome;
    logic       parity;
    syndrome       = beat[286:278] ^ position_sum288(beat[277:0]);
    parity         = ^beat;
    result.fields  = beat[277:0];
    result.outcome = CLEAN;
    if (parity == 1'b0 && syndrome != 0) begin
      result.outcome = DOUBLE;
    end else if (parity == 1'b1) begin
      if (syndrome > 287) begin
        result.outcome = DOUBLE;
      end else begin
        result.outcome = CORRECTED;
        if (syndrome != 0 && !is_power_of_two(syndrome))
          result.fields[data_index(syndrome)] = ~beat[data_index(syndrome)];
      end
    end
    return result;
  endfunction

  // beat fields {dirty, valid, line valid, tag, data}
  function automatic logic [287:0] normal_beat(input logic [255:0] data, input logic [18:0] tag,
                                               input logic line_valid, input logic valid, input logic dirty);
    /*verilator no_inline_task*/
    return encode288({dirty, valid, line_valid, tag, data});
  endfunction

  // ----------------------------------------------------------------------
  // SEC-DED (72,64), four words a beat
  // ----------------------------------------------------------------------

  function automatic logic [6:0] position_sum72(input logic [63:0] data);
    /*verilator no_inline_task*/
    logic [6:0] sum;
    int         index;
    sum   = 0;
    index = 0;
    for (int position = 1; position < 72; position++) begin
      if (!is_power_of_two(position)) begin
        if (data[index])
          sum ^= 7'(position);
        index++;
      end
    end
    return sum;
  endfunction

  function automatic logic [287:0] encode72x4(input logic [255:0] data);
    /*verilator no_inline_task*/
    logic [287:0] beat;
    logic [71:0]  word;
    for (int w = 0; w < 4; w++) begin
      word[63:0]  = data[64*w +: 64];
      word[70:64] = position_sum72(word[63:0]);
      word[71]    = ^word[70:0];
      beat[72*w +: 72] = word;
    end
    return beat;
  endfunction

  // returns the data; counts words corrected and uncorrectable
  function automatic logic [255:0] decode72x4(input logic [287:0] beat, output int corrected, output int uncorrectable);
    /*verilator no_inline_task*/
    logic [255:0] data;
    logic [71:0]  word;
    logic [6:0]   syndrome;
    logic         parity;
    corrected     = 0;
    uncorrectable = 0;
    for (int w = 0; w < 4; w++) begin
      word     = beat[72*w +: 72];
      syndrome = word[70:64] ^ position_sum72(word[63:0]);
      parity   = ^word;
      data[64*w +: 64] = word[63:0];
      if (parity == 1'b0 && syndrome != 0) begin
        uncorrectable++;
      end else if (parity == 1'b1) begin
        if (syndrome > 71) begin
          uncorrectable++;
        end else begin
          corrected++;
          if (syndrome != 0 && !is_power_of_two(syndrome))
            data[64*w + data_index(syndrome)] = ~word[data_index(syndrome)];
        end
      end
    end
    return data;
  endfunction

  // ----------------------------------------------------------------------
  // Array and map access
  // ----------------------------------------------------------------------

  function automatic logic [287:0] stored(input logic [23:0] set, input logic sector);
    if (array.exists({set, sector}))
      return array[{set, sector}];
    return '0;
  endfunction

  function automatic void store(input logic [23:0] set, input logic sector, input logic [287:0] beat);
    array[{set, sector}] = beat;
  endfunction

  function automatic void clear_map();
    map.delete();
  endfunction

  function automatic void forget(input logic [23:0] set);
    map.delete(set);
  endfunction

  function automatic int map_sets();
    return map.num();
  endfunction

  function automatic logic in_map(input logic [23:0] set);
    return map.exists(set);
  endfunction

  function automatic logic home_taken(input logic [6:0] home);
    foreach (map[set])
      if (set[6:0] == home)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void count_codec(input int corrected, input int uncorrectable);
    codec_corrected     += corrected;
    codec_uncorrectable += uncorrectable;
  endfunction

  // rst_n clears the refused count of SLICE_STATUS and both halves of
  // CODEC_COUNT (interface section 6); the map and HBM keep their contents
  function automatic void reset_counts();
    refused             = 0;
    codec_corrected     = 0;
    codec_uncorrectable = 0;
  endfunction

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  function automatic void answer(input logic [7:0] id, input logic sector, input logic [2:0] kind,
                                 input logic corrected, input logic [18:0] tag, input logic [255:0] data,
                                 input logic [1:0] order);
    response_t response;
    response.id     = id;
    response.sector = sector;
    response.status = {corrected, kind};
    response.tag    = tag;
    response.data   = data;
    response.order  = order;
    responses.push_back(response);
  endfunction

  function automatic void write_beat(input logic [23:0] set, input logic sector, input logic [287:0] beat);
    write_t item;
    item.set    = set;
    item.sector = sector;
    item.beat   = beat;
    writes.push_back(item);
    store(set, sector, beat);
  endfunction

  // A slot for a new set; 0 when the map is full and the set is refused
  function automatic logic slot_free();
    if (map.num() < MAP_SLOTS)
      return 1'b1;
    if (refused < 255)
      refused++;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------
  // One request, applied at its acceptance
  // ----------------------------------------------------------------------

  function automatic void request(input logic [1:0] op, input logic [7:0] id, input logic [42:0] address,
                                  input logic [1:0] mask, input logic [255:0] data0, input logic [255:0] data1);
    logic [23:0]  set;
    logic [18:0]  tag;
    logic [255:0] data [2];

    set      = address[23:0];
    tag      = address[42:24];
    data[0]  = data0;
    data[1]  = data1;
    responses.delete();
    writes.delete();
    reads_first    = 2'b00;
    reads_second   = 2'b00;
    reads_fallback = 2'b00;

    if (map.exists(set)) begin
      if (op == 2'd0)
        fallback_read(id, set, tag, mask);
      else
        fallback_write(op, id, set, tag, mask, data);
    end else begin
      if (op == 2'd0)
        normal_read(id, set, tag, mask);
      else
        normal_write(op, id, set, tag, mask, data);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Fallback set cut by a core reset
  // ----------------------------------------------------------------------

  // The map words are written tag first, and a miss clears the line valid
  // bit before its first fallback HBM write. A WRITE or FILL on a set in
  // the map that a reset cuts therefore leaves the line that the set held
  // before it, the line that it installs, or the line invalid. Once its
  // DONE has gone out, only the installed line.
  function automatic map_entry_t entry_of(input logic [23:0] set);
    if (map.exists(set))
      return map[set];
    return '0;
  endfunction

  // An unowned sector that the miss writes has had its POISON sent before
  // the rewrite, which then clears it. One it does not write stays unowned.
  function automatic map_entry_t invalid_entry(input map_entry_t entry, input logic [1:0] written);
    map_entry_t result;
    result            = entry;
    result.line_valid = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (written[s] && unowned(entry, 1'(s))) begin
        result.poison[s] = 1'b0;
        result.dirty[s]  = 1'b0;
      end
    end
    return result;
  endfunction

  // The answers to a READ had the set held this entry and these beats in
  // the map. The model's own state is left as it was.
  function automatic void read_as(input map_entry_t entry, input logic [287:0] beat0, input logic [287:0] beat1,
                                  input logic [7:0] id, input logic [42:0] address, input logic [1:0] mask);
    logic [23:0]  set;
    map_entry_t   kept_entry;
    logic         kept_in_map;
    logic [287:0] kept_beat [2];
    int unsigned  kept_corrected;
    int unsigned  kept_uncorrectable;

    set                = address[23:0];
    kept_in_map        = map.exists(set);
    kept_entry         = entry_of(set);
    kept_beat[0]       = stored(set, 1'b0);
    kept_beat[1]       = stored(set, 1'b1);
    kept_corrected     = codec_corrected;
    kept_uncorrectable = codec_uncorrectable;

    map[set] = entry;
    store(set, 1'b0, beat0);
    store(set, 1'b1, beat1);
    responses.delete();
    writes.delete();
    reads_first    = 2'b00;
    reads_second   = 2'b00;
    reads_fallback = 2'b00;
    fallback_read(id, set, address[42:24], mask);

    if (kept_in_map)
      map[set] = kept_entry;
    else
      map.delete(set);
    store(set, 1'b0, kept_beat[0]);
    store(set, 1'b1, kept_beat[1]);
    codec_corrected     = kept_corrected;
    codec_uncorrectable = kept_uncorrectable;
  endfunction

  // the set takes the line that the answers showed
  function automatic void settle(input logic [23:0] set, input map_entry_t entry, input logic [287:0] beat0,
                                 input logic [287:0] beat1);
    map[set] = entry;
    store(set, 1'b0, beat0);
    store(set, 1'b1, beat1);
  endfunction

  // ----------------------------------------------------------------------
  // Normal format
  // ----------------------------------------------------------------------

  function automatic void normal_read(input logic [7:0] id, input logic [23:0] set, input logic [18:0] tag,
                                      input logic [1:0] mask);
    decoded_t     beat [2];
    logic [1:0]   faulted;
    logic [18:0]  resident;
    logic [255:0] none [2];

    faulted = 2'b00;
    for (int s = 0; s < 2; s++) begin
      if (mask[s]) begin
        reads_first[s] = 1'b1;
        beat[s] = decode288(stored(set, 1'(s)));
        resident = beat[s].fields[274:256];
        if (beat[s].outcome == DOUBLE)
          faulted[s] = 1'b1;
        else if (beat[s].fields[275] && resident == tag && beat[s].fields[276])
          answer(id, 1'(s), HIT, beat[s].outcome == CORRECTED, tag, beat[s].fields[255:0], ORDER_BEAT);
        else
          answer(id, 1'(s), MISS, beat[s].outcome == CORRECTED, beat[s].fields[275] ? resident : '0, '0, ORDER_BEAT);
      end
    end

    none[0] = '0;
    none[1] = '0;
    if (faulted != 2'b00)
      double_error(2'd0, id, set, tag, mask, none, faulted, 2'b00, 2'b00, 2'b00);
  endfunction

  // Each sector is judged on its own. It matches when it decodes with the
  // line valid and the request's tag, and is present when it also holds
  // data. A FILL leaves a present sector as it is.
  function automatic void normal_write(input logic [1:0] op, input logic [7:0] id, input logic [23:0] set,
                                       input logic [18:0] tag, input logic [1:0] mask, input logic [255:0] data [2]);
    decoded_t   beat [2];
    logic [1:0] faulted;
    logic [1:0] matched;
    logic [1:0] present;
    logic [1:0] returned;

    faulted  = 2'b00;
    matched  = 2'b00;
    present  = 2'b00;
    returned = 2'b00;
    reads_first = 2'b11;
    for (int s = 0; s < 2; s++) begin
      beat[s] = decode288(stored(set, 1'(s)));
      if (beat[s].outcome == DOUBLE) begin
        faulted[s] = 1'b1;
      end else if (beat[s].fields[275] && beat[s].fields[274:256] == tag) begin
        matched[s] = 1'b1;
        present[s] = beat[s].fields[276];
      end else if (beat[s].fields[276] && beat[s].fields[277]) begin
        returned[s] = 1'b1;
        answer(id, 1'(s), VICTIM, beat[s].outcome == CORRECTED, beat[s].fields[274:256],
               beat[s].fields[255:0], ORDER_BEAT);
      end
    end

    if (faulted != 2'b00)
      double_error(op, id, set, tag, mask, data, faulted, returned, matched, present);
    else
      sector_rule(op, set, tag, mask, data, matched, present);
    answer(id, mask[0] ? 1'b0 : 1'b1, DONE, 1'b0, tag, '0, ORDER_SIDE);
  endfunction

  function automatic void sector_rule(input logic [1:0] op, input logic [23:0] set, input logic [18:0] tag,
                                      input logic [1:0] mask, input logic [255:0] data [2], input logic [1:0] matched,
                                      input logic [1:0] present);
    for (int s = 0; s < 2; s++) begin
      if (mask[s] && !(op == 2'd2 && present[s]))
        write_beat(set, 1'(s), normal_beat(data[s], tag, 1'b1, 1'b1, op == 2'd1));
      else if (!mask[s] && !matched[s])
        write_beat(set, 1'(s), normal_beat('0, tag, 1'b1, 1'b0, 1'b0));
    end
  endfunction

  // A double error in a normal beat. The other sector is read again for
  // the line's owner. A free slot takes the set: under the owner's tag, or
  // with the line invalid and the faulted sectors unowned (poison and dirty
  // both set) when no owner can be learned. A refused set keeps no state,
  // and its second read returns no VICTIM, since the other sector stays in
  // HBM in the normal format.
  function automatic void double_error(input logic [1:0] op, input logic [7:0] id, input logic [23:0] set,
                                       input logic [18:0] tag, input logic [1:0] mask, input logic [255:0] data [2],
                                       input logic [1:0] faulted, input logic [1:0] returned,
                                       input logic [1:0] matched, input logic [1:0] present);
    decoded_t    beat;
    map_entry_t  entry;
    logic [1:0]  poisoned;
    logic        other;
    logic        owned;
    logic [18:0] owner;
    logic        entered;

    entered = slot_free();

    // second read of the other sector
    poisoned = faulted;
    owned    = 1'b0;
    owner    = '0;
    if (faulted != 2'b11) begin
      other = faulted[0];
      reads_second[other] = 1'b1;
      beat = decode288(stored(set, other));
      if (beat.outcome == DOUBLE) begin
        poisoned[other] = 1'b1;
      end else begin
        if (entered && beat.fields[276] && beat.fields[277] && !returned[other])
          answer(id, other, VICTIM, beat.outcome == CORRECTED, beat.fields[274:256], beat.fields[255:0],
                 ORDER_REREAD);
        owned = beat.fields[275];
        owner = beat.fields[275] ? beat.fields[274:256] : '0;
      end
    end

    // refused: answered in the normal format, which then keeps no record
    if (!entered) begin
      for (int s = 0; s < 2; s++) begin
        if (faulted[s]) begin
          if (op != 2'd0)
            answer(id, 1'(s), POISON, 1'b0, owner, '0, ORDER_SIDE);
          else if (owned && owner != tag)
            answer(id, 1'(s), MISS, 1'b0, owner, '0, ORDER_SIDE);
          else
            answer(id, 1'(s), POISON, 1'b0, '0, '0, ORDER_SIDE);
        end
      end
      if (op != 2'd0)
        sector_rule(op, set, tag, mask, data, matched, present);
      return;
    end

    entry        = '0;
    entry.poison = poisoned;
    if (owned) begin
      entry.line_valid = 1'b1;
      entry.tag        = owner;
    end else begin
      entry.dirty = poisoned;
    end
    map[set] = entry;

    if (op == 2'd0) begin
      for (int s = 0; s < 2; s++)
        if (faulted[s])
          answer(id, 1'(s), owned && owner != tag ? MISS : POISON, 1'b0, owned && owner != tag ? owner : '0, '0,
                 ORDER_SIDE);
    end else begin
      fallback_update(op, id, set, tag, mask, data);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Fallback format
  // ----------------------------------------------------------------------

  // A poisoned sector whose owner is not known carries its dirty bit too
  function automatic logic unowned(input map_entry_t entry, input logic sector);
    return entry.poison[sector] && entry.dirty[sector];
  endfunction

  function automatic void fallback_read(input logic [7:0] id, input logic [23:0] set, input logic [18:0] tag,
                                        input logic [1:0] mask);
    map_entry_t   entry;
    logic [255:0] data;
    int           corrected;
    int           uncorrectable;

    entry = map[set];
    for (int s = 0; s < 2; s++) begin
      if (mask[s]) begin
        if (unowned(entry, 1'(s))) begin
          answer(id, 1'(s), POISON, 1'b0, '0, '0, ORDER_SIDE);
        end else if (entry.line_valid && entry.valid[s] && entry.tag == tag) begin
          reads_fallback[s] = 1'b1;
          data = decode72x4(stored(set, 1'(s)), corrected, uncorrectable);
          count_codec(corrected, uncorrectable);
          if (uncorrectable != 0)
            answer(id, 1'(s), POISON, 1'b0, '0, '0, ORDER_SIDE);
          else
            answer(id, 1'(s), HIT, corrected != 0, tag, data, ORDER_SIDE);
        end else if (entry.line_valid && entry.poison[s] && entry.tag == tag) begin
          answer(id, 1'(s), POISON, 1'b0, '0, '0, ORDER_SIDE);
        end else begin
          answer(id, 1'(s), MISS, 1'b0, entry.line_valid ? entry.tag : '0, '0, ORDER_SIDE);
        end
      end
    end
  endfunction

  function automatic void fallback_write(input logic [1:0] op, input logic [7:0] id, input logic [23:0] set,
                                         input logic [18:0] tag, input logic [1:0] mask, input logic [255:0] data [2]);
    fallback_update(op, id, set, tag, mask, data);
    answer(id, mask[0] ? 1'b0 : 1'b1, DONE, 1'b0, tag, '0, ORDER_SIDE);
  endfunction

  // On a miss the dirty sectors come back as VICTIMs, and the poisoned
  // ones and those that the codec cannot decode as POISON with the line's
  // tag. An unowned sector is answered POISON with tag 0 when the mask
  // covers it, hit or miss, and is otherwise left as it is.
  function automatic void fallback_update(input logic [1:0] op, input logic [7:0] id, input logic [23:0] set,
                                          input logic [18:0] tag, input logic [1:0] mask, input logic [255:0] data [2]);
    map_entry_t   entry;
    logic         hit;
    logic [255:0] victim;
    int           corrected;
    int           uncorrectable;

    entry = map[set];
    hit   = entry.line_valid && entry.tag == tag;
    for (int s = 0; s < 2; s++) begin
      if (unowned(entry, 1'(s))) begin
        if (mask[s])
          answer(id, 1'(s), POISON, 1'b0, '0, '0, ORDER_SIDE);
      end else if (!hit && entry.line_valid && entry.valid[s] && entry.dirty[s]) begin
        reads_fallback[s] = 1'b1;
        victim = decode72x4(stored(set, 1'(s)), corrected, uncorrectable);
        count_codec(corrected, uncorrectable);
        if (uncorrectable != 0)
          answer(id, 1'(s), POISON, 1'b0, entry.tag, '0, ORDER_SIDE);
        else
          answer(id, 1'(s), VICTIM, corrected != 0, entry.tag, victim, ORDER_SIDE);
      end else if (!hit && entry.line_valid && entry.poison[s]) begin
        answer(id, 1'(s), POISON, 1'b0, entry.tag, '0, ORDER_SIDE);
      end
    end
    fallback_install(op, set, tag, mask, data, hit);
  endfunction

  // A FILL leaves a sector that is valid under its tag as it is
  function automatic void fallback_install(input logic [1:0] op, input logic [23:0] set, input logic [18:0] tag,
                                           input logic [1:0] mask, input logic [255:0] data [2], input logic hit);
    map_entry_t entry;

    entry = hit ? map[set] : map_entry_t'(0);
    for (int s = 0; s < 2; s++) begin
      if (!hit && !mask[s] && unowned(map[set], 1'(s))) begin
        entry.poison[s] = 1'b1;
        entry.dirty[s]  = 1'b1;
      end
    end
    entry.line_valid = 1'b1;
    entry.tag        = tag;
    for (int s = 0; s < 2; s++) begin
      if (mask[s] && !(op == 2'd2 && hit && entry.valid[s])) begin
        write_beat(set, 1'(s), encode72x4(data[s]));
        entry.valid[s]  = 1'b1;
        entry.dirty[s]  = op == 2'd1;
        entry.poison[s] = 1'b0;
      end
    end
    map[set] = entry;
  endfunction

endmodule
