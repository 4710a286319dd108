// Serializer reference model

package ser_model_pkg;

  import ser_pkg::*;

  typedef logic [OP_BITS-1:0] op_t;
  typedef logic [IN_BITS-1:0] in_beat_t;
  typedef logic [7:0] byte_t;

  typedef struct packed {
    logic [OUT_BITS-1:0] data;
    logic [5:0] count;
    logic last;
    logic error;
  } out_beat_t;

  typedef op_t op_queue_t[$];
  typedef byte_t byte_queue_t[$];

  // Random numbers

  // The benches draw from this generator rather than $urandom so that a seed gives the
  // same traffic in every simulator.
  class ser_random;
    logic [63:0] state;

    function new(longint unsigned seed = 1);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // Uniform in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    // Uniform in low .. high
    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Op fields

  function automatic logic [2:0] op_kind(op_t op);
    return op[KIND_LSB +: 3];
  endfunction

  function automatic logic [2:0] op_wtype(op_t op);
    return op[WTYPE_LSB +: 3];
  endfunction

  function automatic int op_tag_len(op_t op);
    return int'(op[TAG_LEN_LSB +: 2]);
  endfunction

  function automatic logic [23:0] op_tag(op_t op);
    return op[TAG_LSB +: 24];
  endfunction

  function automatic logic [63:0] op_value(op_t op);
    return op[VALUE_LSB +: 64];
  endfunction

  // Op builders

  function automatic op_t make_op(logic [2:0] kind, logic [2:0] wtype, int tag_len,
                                  logic [23:0] tag, logic [63:0] value);
    op_t op;
    op = '0;
    op[KIND_LSB +: 3] = kind;
    op[WTYPE_LSB +: 3] = wtype;
    op[TAG_LEN_LSB +: 2] = 2'(tag_len);
    op[TAG_LSB +: 24] = tag;
    op[VALUE_LSB +: 64] = value;
    return op;
  endfunction

  function automatic op_t op_nop();
    return make_op(KIND_NOP, 3'd0, 0, 24'd0, 64'd0);
  endfunction

  function automatic op_t op_field(logic [23:0] tag, int tag_len, logic [2:0] wtype,
                                   logic [63:0] value);
    return make_op(KIND_FIELD, wtype, tag_len, tag, value);
  endfunction

  function automatic op_t op_header(logic [23:0] tag, int tag_len, logic [63:0] length);
    return make_op(KIND_HEADER, 3'd0, tag_len, tag, length);
  endfunction

  // Count is 1 to 8 bytes of data, byte 0 first
  function automatic op_t op_chunk(logic [63:0] data, int count, logic [23:0] tag = 24'd0,
                                   int tag_len = 0);
    logic [63:0] kept;
    kept = '0;
    for (int i = 0; i < count; i++) kept[8*i +: 8] = data[8*i +: 8];
    return make_op(KIND_CHUNK, 3'(count - 1), tag_len, tag, kept);
  endfunction

  function automatic op_t op_open(logic [23:0] tag, int tag_len);
    return make_op(KIND_OPEN, 3'd0, tag_len, tag, 64'd0);
  endfunction

  function automatic op_t op_close();
    return make_op(KIND_CLOSE, 3'd0, 0, 24'd0, 64'd0);
  endfunction

  // Tags

  // Tag bytes of a field number and wire type, byte 0 in bits 7:0
  function automatic logic [39:0] tag_code(longint unsigned number, int wire_type);
    logic [63:0] key;
    logic [39:0] code;
    key = (64'(number) << 3) | 64'(wire_type & 7);
    code = '0;
    for (int i = 0; i < 5; i++) begin
      code[8*i +: 7] = key[6:0];
      key = key >> 7;
      if (key != 0) code[8*i + 7] = 1'b1;
      else break;
    end
    return code;
  endfunction

  // Tag bytes of a field whose tag fits the op (tag_length of at most 3)
  function automatic logic [23:0] short_tag_code(longint unsigned number, int wire_type);
    logic [39:0] code;
    code = tag_code(number, wire_type);
    return code[23:0];
  endfunction

  // Tag length in bytes, 1 to 5; tags over 3 bytes travel as a chunk
  function automatic int tag_length(longint unsigned number);
    logic [63:0] key;
    int length;
    key = 64'(number) << 3;
    length = 1;
    while (key >= 64'd128) begin
      key = key >> 7;
      length++;
    end
    return length;
  endfunction

  // Wire type that protobuf puts in the tag for a field encoding
  function automatic int wire_of(logic [2:0] wtype);
    case (wtype)
      WTYPE_FIXED32: return 5;
      WTYPE_FIXED64: return 1;
      default: return 0;
    endcase
  endfunction

  // Encodings

  function automatic byte_queue_t varint_bytes(logic [63:0] value);
    byte_queue_t bytes;
    logic [63:0] rest;
    rest = value;
    while (rest >= 64'd128) begin
      bytes.push_back({1'b1, rest[6:0]});
      rest = rest >> 7;
    end
    bytes.push_back({1'b0, rest[6:0]});
    return bytes;
  endfunction

  function automatic logic [31:0] zigzag32(logic [31:0] value);
    return {value[30:0], 1'b0} ^ {32{value[31]}};
  endfunction

  function automatic logic [63:0] zigzag64(logic [63:0] value);
    return {value[62:0], 1'b0} ^ {64{value[63]}};
  endfunction

  // Bytes an op emits, before patches and the cut
  function automatic byte_queue_t op_bytes(op_t op);
    byte_queue_t bytes;
    byte_queue_t payload;
    logic [2:0] kind;
    logic [2:0] wtype;
    logic [63:0] value;
    logic [23:0] tag;
    kind = op_kind(op);
    wtype = op_wtype(op);
    value = op_value(op);
    tag = op_tag(op);

    // Emit nothing for no-ops, closes and reserved kinds
    if (!(kind inside {KIND_FIELD, KIND_HEADER, KIND_CHUNK, KIND_OPEN})) return bytes;

    // Emit the tag
    for (int i = 0; i < op_tag_len(op); i++) bytes.push_back(tag[8*i +: 8]);

    // Emit the payload
    case (kind)
      KIND_FIELD: begin
        case (wtype)
          WTYPE_SINT32: payload = varint_bytes(64'(zigzag32(value[31:0])));
          WTYPE_SINT64: payload = varint_bytes(zigzag64(value));
          WTYPE_FIXED32: for (int i = 0; i < 4; i++) payload.push_back(value[8*i +: 8]);
          WTYPE_FIXED64: for (int i = 0; i < 8; i++) payload.push_back(value[8*i +: 8]);
          default: payload = varint_bytes(value);
        endcase
      end
      KIND_HEADER: payload = varint_bytes(value);
      KIND_CHUNK: for (int i = 0; i <= int'(wtype); i++) payload.push_back(value[8*i +: 8]);
      default: begin
        payload.push_back(RESERVED_BYTE0);
        payload.push_back(RESERVED_BYTE1);
      end
    endcase
    foreach (payload[i]) bytes.push_back(payload[i]);
    return bytes;
  endfunction

  function automatic int op_length(op_t op);
    byte_queue_t bytes;
    bytes = op_bytes(op);
    return bytes.size();
  endfunction

  // Extra passes of one ingress beat, one per cycle spent beyond the first
  function automatic int beat_splits(in_beat_t beat);
    int length[OPS_PER_BEAT];
    int passes;
    int lane;
    int done;
    int total;
    int rest;
    for (int i = 0; i < OPS_PER_BEAT; i++) length[i] = op_length(beat[OP_BITS*i +: OP_BITS]);

    // Replay the passes, each of at most 32 bytes
    passes = 0;
    lane = 0;
    done = 0;
    while (lane < OPS_PER_BEAT) begin
      passes++;
      total = 0;
      while (lane < OPS_PER_BEAT) begin
        rest = length[lane] - done;
        if (done == 0 && rest > LANE_BYTES) begin
          if (total + LANE_BYTES > OUT_BYTES) break;
          total += LANE_BYTES;
          done = LANE_BYTES;
          break;
        end
        if (total + rest > OUT_BYTES) break;
        total += rest;
        lane++;
        done = 0;
      end
    end
    return passes - 1;
  endfunction

  // Fill every bit that the op's kind leaves unused with noise
  function automatic op_t op_scramble(op_t op, ser_random random);
    op_t noisy;
    logic [63:0] low;
    logic [63:0] high;
    logic [2:0] kind;
    int tag_len;
    int used;
    low = random.next();
    high = random.next();
    noisy = {high[31:0], low};
    kind = op_kind(op);
    tag_len = op_tag_len(op);

    // Keep the kind always
    noisy[KIND_LSB +: 3] = kind;
    if (!(kind inside {KIND_FIELD, KIND_HEADER, KIND_CHUNK, KIND_OPEN})) return noisy;

    // Keep the tag length and the tag bytes that are sent
    noisy[TAG_LEN_LSB +: 2] = op[TAG_LEN_LSB +: 2];
    for (int i = 0; i < tag_len; i++) noisy[TAG_LSB + 8*i +: 8] = op[TAG_LSB + 8*i +: 8];

    // Keep the wire type where it selects the encoding or the count
    if (kind inside {KIND_FIELD, KIND_CHUNK}) noisy[WTYPE_LSB +: 3] = op[WTYPE_LSB +: 3];

    // Keep the value bytes that are read
    case (kind)
      KIND_FIELD: used = (op_wtype(op) inside {WTYPE_SINT32, WTYPE_FIXED32}) ? 4 : 8;
      KIND_HEADER: used = 8;
      KIND_CHUNK: used = int'(op_wtype(op)) + 1;
      default: used = 0;
    endcase
    for (int i = 0; i < used; i++) noisy[VALUE_LSB + 8*i +: 8] = op[VALUE_LSB + 8*i +: 8];
    return noisy;
  endfunction

  // Printing

  function automatic string hex_bytes(byte_queue_t bytes, int first = 0, int count = -1);
    string text;
    int stop;
    text = "";
    stop = (count < 0 || first + count > bytes.size()) ? bytes.size() : first + count;
    for (int i = first; i < stop; i++) begin
      if (i > first) text = {text, " "};
      text = {text, $sformatf("%02x", bytes[i])};
    end
    return text;
  endfunction

  function automatic byte_queue_t beat_bytes(out_beat_t beat);
    byte_queue_t bytes;
    for (int i = 0; i < OUT_BYTES; i++) bytes.push_back(beat.data[8*i +: 8]);
    return bytes;
  endfunction

  function automatic string op_text(op_t op);
    string names[8];
    names = '{"nop", "field", "header", "chunk", "open", "close", "kind6", "kind7"};
    return $sformatf("%s wtype=%0d tag_len=%0d tag=%06x value=%016x", names[op_kind(op)],
                     op_wtype(op), op_tag_len(op), op_tag(op), op_value(op));
  endfunction

  // A message and its expected egress

  class ser_message;
    // Ops in beat order, op 0 of a beat first; build() pads the last beat with no-ops
    op_t ops[$];

    // Ingress beats, op i of a beat in bits 96*i +: 96
    in_beat_t in_beats[$];

    // Expected egress after patches and the cut
    byte_t bytes[$];
    logic error;
    logic cut;
    logic nest_error;
    out_beat_t out_beats[$];

    // Extra passes of split fields, for the whole message and per ingress beat
    int splits;
    int beat_split[$];

    // Egress bytes that exist once ingress beats 0..k have been taken (at most 4096)
    int beat_end[$];

    // Bytes before the cut, or all bytes
    int encoded;

    function void add(op_t op);
      ops.push_back(op);
    endfunction

    // Pad with no-ops so that the next op starts a new beat
    function void align();
      while (ops.size() % OPS_PER_BEAT != 0) ops.push_back(op_nop());
    endfunction

    function int beat_count();
      return (ops.size() + OPS_PER_BEAT - 1) / OPS_PER_BEAT;
    endfunction

    function void build();
      int offset;
      int open_stack[$];
      int patch_at[$];
      int patch_length[$];
      byte_queue_t emitted;
      logic [2:0] kind;
      int first;
      int position;
      int length;
      out_beat_t beat;

      // Pad the last beat, an empty op list still sends one beat
      if (ops.size() == 0) ops.push_back(op_nop());
      align();

      in_beats.delete();
      bytes.delete();
      out_beats.delete();
      beat_split.delete();
      beat_end.delete();
      offset = 0;
      cut = 1'b0;
      nest_error = 1'b0;

      // Walk the ops in order
      foreach (ops[i]) begin
        kind = op_kind(ops[i]);

        // Pop the innermost open message at a close
        if (kind == KIND_CLOSE) begin
          if (!cut && !nest_error) begin
            if (open_stack.size() == 0) begin
              nest_error = 1'b1;
            end else begin
              first = open_stack.pop_back();
              patch_at.push_back(first);
              patch_length.push_back(offset - (first + 2));
            end
          end
        end

        // Push an open whose reserved bytes both lie below the limit
        if (kind == KIND_OPEN && !cut && !nest_error) begin
          first = offset + op_tag_len(ops[i]);
          if (first + 1 < MSG_MAX_BYTES) begin
            if (open_stack.size() == NEST_DEPTH) nest_error = 1'b1;
            else open_stack.push_back(first);
          end
        end

        // Write the bytes below the cut
        emitted = op_bytes(ops[i]);
        foreach (emitted[j]) begin
          if (offset < MSG_MAX_BYTES) bytes.push_back(emitted[j]);
          else cut = 1'b1;
          offset++;
        end

        // Retire every open entry unpatched on an error
        if (cut || nest_error) open_stack.delete();

        // Close the ingress beat
        if (i % OPS_PER_BEAT == OPS_PER_BEAT - 1) begin
          in_beats.push_back({ops[i], ops[i-1], ops[i-2], ops[i-3]});
          beat_split.push_back(beat_splits(in_beats[$]));
          beat_end.push_back(offset < MSG_MAX_BYTES ? offset : MSG_MAX_BYTES);
        end
      end

      // Count an end with open entries as a nesting error
      if (open_stack.size() != 0) nest_error = 1'b1;
      error = cut | nest_error;
      encoded = bytes.size();

      // Patch the closed messages
      foreach (patch_at[i]) begin
        position = patch_at[i];
        length = patch_length[i];
        bytes[position] = 8'h80 | 8'(length & 8'h7f);
        bytes[position + 1] = 8'((length >> 7) & 8'h7f);
      end

      // Cut into egress beats of 32 bytes
      position = 0;
      do begin
        beat = '0;
        length = bytes.size() - position;
        if (length > OUT_BYTES) length = OUT_BYTES;
        for (int j = 0; j < length; j++) beat.data[8*j +: 8] = bytes[position + j];
        beat.count = 6'(length);
        position += length;
        beat.last = (position == bytes.size());
        beat.error = beat.last ? error : 1'b0;
        out_beats.push_back(beat);
      end while (position < bytes.size());

      splits = 0;
      foreach (beat_split[i]) splits += beat_split[i];
    endfunction

    function string summary();
      return $sformatf("%0d ops, %0d beats in, %0d bytes, %0d beats out, error=%0d cut=%0d nesting=%0d splits=%0d",
                       ops.size(), in_beats.size(), bytes.size(), out_beats.size(), error, cut,
                       nest_error, splits);
    endfunction
  endclass

  // Expected egress of an op list in one call
  function automatic ser_message model_message(op_queue_t ops);
    ser_message message;
    message = new();
    foreach (ops[i]) message.add(ops[i]);
    message.build();
    return message;
  endfunction

endpackage
