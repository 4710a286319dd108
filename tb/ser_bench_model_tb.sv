// Reference model worked examples

module ser_bench_model_tb;

  import ser_pkg::*;
  import ser_model_pkg::*;

  int failures = 0;
  int cases = 0;

  task automatic expect_bytes(string name, ser_message message, string bytes, logic error,
                              int splits = 0);
    string seen;
    message.build();
    seen = hex_bytes(message.bytes);
    cases++;
    if (seen != bytes || message.error !== error || message.splits != splits) begin
      failures++;
      $display("MODEL FAIL %s", name);
      $display("  expected %s error=%0d splits=%0d", bytes, error, splits);
      $display("  model    %s error=%0d splits=%0d", seen, message.error, message.splits);
    end else begin
      $display("model ok   %s: %s", name, seen.len() > 60 ? {seen.substr(0, 59), " ..."} : seen);
    end
  endtask

  task automatic expect_true(string name, bit condition);
    cases++;
    if (!condition) begin
      failures++;
      $display("MODEL FAIL %s", name);
    end else begin
      $display("model ok   %s", name);
    end
  endtask

  function automatic ser_message fill(int count);
    ser_message message;
    message = new();
    for (int i = 0; i < count / 8; i++) message.add(op_chunk(64'h0706_0504_0302_0100 + 64'h0808_0808_0808_0808 * i, 8));
    if (count % 8 != 0) message.add(op_chunk(64'hffff_ffff_ffff_ffff, count % 8));
    return message;
  endfunction

  initial begin
    ser_message message;
    ser_random random;
    op_t op;

    // Check the scalar fields
    message = new();
    message.add(op_field(short_tag_code(1, 0), 1, WTYPE_VARINT, 150));
    expect_bytes("varint 150", message, "08 96 01", 0);

    message = new();
    message.add(op_header(short_tag_code(2, 2), 1, 7));
    message.add(op_chunk(64'h0067_6e69_7473_6574, 7));
    expect_bytes("string testing", message, "12 07 74 65 73 74 69 6e 67", 0);

    message = new();
    message.add(op_field(short_tag_code(1, 0), 1, WTYPE_VARINT, 64'hffff_ffff_ffff_ffff));
    expect_bytes("varint -1", message, "08 ff ff ff ff ff ff ff ff ff 01", 0, 1);

    message = new();
    message.add(op_field(24'h000010, 1, WTYPE_VARINT, 0));
    message.add(op_field(24'h000010, 1, WTYPE_VARINT, 127));
    message.add(op_field(24'h000010, 1, WTYPE_VARINT, 128));
    message.add(op_field(24'h000010, 1, WTYPE_VARINT, 16383));
    message.add(op_field(24'h000010, 1, WTYPE_VARINT, 16384));
    expect_bytes("varint edges", message, "10 00 10 7f 10 80 01 10 ff 7f 10 80 80 01", 0);

    message = new();
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 0));
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 64'h0000_0000_ffff_ffff));
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 1));
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 64'hffff_ffff_ffff_fffe));
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 64'h1234_5678_8000_0000));
    message.add(op_field(24'h18, 1, WTYPE_SINT32, 64'h0000_0000_7fff_ffff));
    expect_bytes("sint32", message, "18 00 18 01 18 02 18 03 18 ff ff ff ff 0f 18 fe ff ff ff 0f", 0);

    message = new();
    message.add(op_field(24'h20, 1, WTYPE_SINT64, 64'hffff_ffff_ffff_ffff));
    message.add(op_field(24'h20, 1, WTYPE_SINT64, 64'h8000_0000_0000_0000));
    message.add(op_field(24'h20, 1, WTYPE_SINT64, 64'd75));
    expect_bytes("sint64", message, "20 01 20 ff ff ff ff ff ff ff ff ff 01 20 96 01", 0, 1);

    message = new();
    message.add(op_field(short_tag_code(2, 5), 1, WTYPE_FIXED32, 64'hdead_beef_1234_5678));
    message.add(op_field(short_tag_code(1, 1), 1, WTYPE_FIXED64, 64'h0102_0304_0506_0708));
    expect_bytes("fixed32 fixed64", message, "15 78 56 34 12 09 08 07 06 05 04 03 02 01", 0, 1);

    message = new();
    message.add(op_field(24'h08, 1, 3'd5, 300));
    message.add(op_field(24'h08, 1, 3'd6, 1));
    message.add(op_field(24'h08, 1, 3'd7, 0));
    expect_bytes("reserved wtypes", message, "08 ac 02 08 01 08 00", 0);

    // Check tag lengths, long tags and packed fields
    expect_true("tag length 15", tag_length(15) == 1 && tag_code(15, 0) == 40'h78);
    expect_true("tag length 16", tag_length(16) == 2 && tag_code(16, 0) == 40'h0180);
    expect_true("tag length 16384", tag_length(16384) == 3 && tag_code(16384, 0) == 40'h08_8080);
    expect_true("tag length 2^28", tag_length(1 << 28) == 5 && tag_code(1 << 28, 0) == 40'h08_8080_8080);

    message = new();
    message.add(op_field(short_tag_code(16384, 0), 3, WTYPE_VARINT, 1));
    message.add(op_field(short_tag_code(16, 0), 2, WTYPE_VARINT, 2));
    message.add(op_field(24'hffffff, 0, WTYPE_VARINT, 3));
    expect_bytes("tag lengths 3 2 0", message, "80 80 08 01 80 01 02 03", 0);

    message = new();
    message.add(op_chunk(64'(tag_code(1 << 28, 0)), 5));
    message.add(op_field(24'd0, 0, WTYPE_VARINT, 1));
    expect_bytes("five-byte tag", message, "80 80 80 80 08 01", 0);

    message = new();
    message.add(op_open(short_tag_code(4, 2), 1));
    message.add(op_field(24'd0, 0, WTYPE_VARINT, 3));
    message.add(op_field(24'd0, 0, WTYPE_VARINT, 270));
    message.add(op_field(24'd0, 0, WTYPE_VARINT, 86942));
    message.add(op_close());
    expect_bytes("packed varints", message, "22 86 00 03 8e 02 9e a7 05", 0);

    message = new();
    message.add(op_chunk(64'h1122_3344_5566_7788, 8, short_tag_code(5, 2), 1));
    message.add(op_chunk(64'hffff_ffff_ffff_ff41, 1));
    expect_bytes("chunks", message, "2a 88 77 66 55 44 33 22 11 41", 0, 1);

    // Check nested messages
    message = new();
    message.add(op_open(short_tag_code(2, 2), 1));
    message.add(op_field(short_tag_code(1, 0), 1, WTYPE_VARINT, 150));
    message.add(op_close());
    expect_bytes("nested 3", message, "12 83 00 08 96 01", 0);

    message = new();
    message.add(op_open(short_tag_code(3, 2), 1));
    message.add(op_open(short_tag_code(1, 2), 1));
    message.add(op_field(short_tag_code(2, 0), 1, WTYPE_VARINT, 1));
    message.add(op_close());
    message.add(op_open(short_tag_code(1, 2), 1));
    message.add(op_close());
    message.add(op_close());
    expect_bytes("nested two levels", message, "1a 88 00 0a 82 00 10 01 0a 80 00", 0);

    message = new();
    message.add(op_open(short_tag_code(2, 2), 1));
    for (int i = 0; i < 25; i++) message.add(op_chunk(64'h0808_0808_0808_0808, 8));
    message.add(op_close());
    message.build();
    expect_true("nested 200", message.bytes.size() == 203 && message.bytes[1] == 8'hc8 &&
                message.bytes[2] == 8'h01 && message.error == 0);

    message = new();
    for (int i = 0; i < 8; i++) message.add(op_open(24'h0a, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 1));
    for (int i = 0; i < 8; i++) message.add(op_close());
    expect_bytes("depth 8", message,
                 "0a 97 00 0a 94 00 0a 91 00 0a 8e 00 0a 8b 00 0a 88 00 0a 85 00 0a 82 00 08 01", 0);

    message = new();
    for (int i = 0; i < 8; i++) message.add(op_open(24'h0a, 1));
    message.add(op_close());
    message.add(op_open(24'h12, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 1));
    for (int i = 0; i < 8; i++) message.add(op_close());
    expect_bytes("close then open at 8", message,
                 "0a 9a 00 0a 97 00 0a 94 00 0a 91 00 0a 8e 00 0a 8b 00 0a 88 00 0a 80 00 12 82 00 08 01",
                 0);

    // Check nesting errors
    message = new();
    message.add(op_open(24'h0a, 1));
    message.add(op_close());
    message.add(op_close());
    message.add(op_open(24'h12, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 5));
    message.add(op_close());
    expect_bytes("close on empty", message, "0a 80 00 12 80 00 08 05", 1);

    message = new();
    message.add(op_open(24'h0a, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 5));
    message.add(op_close());
    message.add(op_open(24'h12, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 6));
    expect_bytes("end with open entry", message, "0a 82 00 08 05 12 80 00 08 06", 1);

    message = new();
    for (int i = 0; i < 9; i++) message.add(op_open(24'h0a, 1));
    for (int i = 0; i < 9; i++) message.add(op_close());
    expect_bytes("ninth open", message,
                 "0a 80 00 0a 80 00 0a 80 00 0a 80 00 0a 80 00 0a 80 00 0a 80 00 0a 80 00 0a 80 00", 1);

    message = new();
    message.add(op_open(24'h0a, 1));
    message.add(op_open(24'h12, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 7));
    message.add(op_close());
    for (int i = 0; i < 8; i++) message.add(op_open(24'h1a, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 7));
    expect_bytes("closed entry survives error", message,
                 {"0a 80 00 12 82 00 08 07 1a 80 00 1a 80 00 1a 80 00 1a 80 00 1a 80 00 1a 80 00 ",
                  "1a 80 00 1a 80 00 08 07"}, 1);
    expect_true("closed entry patched", message.bytes[4] == 8'h82);

    // Check message lengths and beats
    message = new();
    expect_bytes("empty", message, "", 0);
    expect_true("empty one beat", message.out_beats.size() == 1 && message.out_beats[0].last &&
                message.out_beats[0].count == 0 && message.out_beats[0].data == '0 &&
                message.in_beats.size() == 1);

    message = new();
    for (int i = 0; i < 4; i++) message.add(op_nop());
    message.add(make_op(3'd6, 3'd7, 3, 24'h123456, 64'h1));
    message.add(make_op(3'd7, 3'd0, 2, 24'h123456, 64'h1));
    expect_bytes("no-ops and reserved kinds", message, "", 0);
    expect_true("two beats in", message.in_beats.size() == 2);

    message = fill(33);
    message.build();
    expect_true("33 bytes", message.out_beats.size() == 2 && message.out_beats[0].count == 32 &&
                !message.out_beats[0].last && message.out_beats[1].count == 1 &&
                message.out_beats[1].last && message.out_beats[1].data[255:8] == '0 &&
                message.out_beats[1].data[7:0] == 8'hff);

    message = fill(64);
    message.build();
    expect_true("64 bytes", message.out_beats.size() == 2 && message.out_beats[1].count == 32 &&
                message.out_beats[1].last && !message.error);

    message = fill(4096);
    message.build();
    expect_true("4096 bytes", message.bytes.size() == 4096 && !message.error &&
                message.out_beats.size() == 128);

    message = fill(4097);
    message.build();
    expect_true("4097 bytes cut", message.bytes.size() == 4096 && message.error && message.cut &&
                message.out_beats.size() == 128 && message.out_beats[127].error &&
                !message.out_beats[126].error);

    // Check the cut across nesting
    message = fill(4000);
    message.add(op_open(24'h0a, 1));
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 1));
    message.add(op_close());
    message.add(op_open(24'h12, 1));
    for (int i = 0; i < 20; i++) message.add(op_chunk(64'h4444_4444_4444_4444, 8));
    message.add(op_close());
    message.build();
    expect_true("cut across an open nest", message.bytes.size() == 4096 && message.error &&
                message.bytes[4001] == 8'h82 && message.bytes[4002] == 8'h00 &&
                message.bytes[4006] == 8'h80 && message.bytes[4007] == 8'h00);

    message = fill(4094);
    message.add(op_open(24'h0a, 0));
    message.add(op_close());
    message.build();
    expect_true("open at 4094 closed at 4096", message.bytes.size() == 4096 && !message.error);

    message = fill(4095);
    message.add(op_open(24'h0a, 0));
    message.add(op_close());
    message.build();
    expect_true("open across 4096", message.bytes.size() == 4096 && message.error &&
                message.bytes[4095] == 8'h80);

    message = fill(3990);
    message.add(op_open(24'h0a, 1));
    for (int i = 0; i < 12; i++) message.add(op_chunk(64'h5555_5555_5555_5555, 8));
    message.add(op_close());
    message.add(op_chunk(64'h6666_6666_6666_6666, 8));
    message.build();
    expect_true("close before the cut", message.bytes.size() == 4096 && message.error &&
                message.bytes[3991] == 8'he0 && message.bytes[3992] == 8'h00);

    // Check split counting and beat offsets
    message = new();
    message.add(op_field(24'h08, 1, WTYPE_VARINT, 64'hffff_ffff_ffff_ffff));
    message.add(op_field(24'h08, 1, WTYPE_FIXED64, 1));
    message.add(op_field(24'h08, 0, WTYPE_FIXED64, 1));
    message.add(op_open(24'h0a0a0a, 3));
    message.add(op_close());
    message.build();
    expect_true("split passes", message.beat_split.size() == 2 && message.beat_split[0] == 2 &&
                message.beat_split[1] == 0 && message.splits == 2 &&
                message.beat_end[0] == 33 && message.beat_end[1] == 33);

    // Check that unused bits are ignored
    random = new(7);
    for (int i = 0; i < 2000; i++) begin
      op = make_op(3'(random.below(8)), 3'(random.below(8)), random.below(4),
                   24'(random.next()), random.next());
      if (op_kind(op) == KIND_CHUNK) op = op_chunk(op_value(op), int'(op_wtype(op)) + 1,
                                                   op_tag(op), op_tag_len(op));
      if (op_bytes(op) != op_bytes(op_scramble(op, random))) begin
        failures++;
        $display("MODEL FAIL scramble changes %s", op_text(op));
        break;
      end
    end
    cases++;

    $display("model examples: %0d cases, %0d failed", cases, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
