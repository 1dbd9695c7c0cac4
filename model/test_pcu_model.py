"""Hand-worked checks of the reference model; run with python3 -m pytest or python3 directly."""

from pcu_model import (Config, ProducerError, Stream, Vertex, classify, encode_descriptor, float_bits, register_access,
                       scissor_word, snap, snap_vertex, SNAP_MAX, SNAP_MIN, CULL_MODE, STATUS, SCISSOR_BASE)


def field(record, low, width):
    value = (record >> low) & ((1 << width) - 1)
    if value >> (width - 1):
        value -= 1 << width
    return value


def test_snap_guard_band_edge():
    assert snap(float_bits(8191.998046875)) == (SNAP_MAX, True, False)
    assert snap(float_bits(8191.99609375)) == (SNAP_MAX, False, False)
    assert snap(float_bits(8191.994140625)) == (SNAP_MAX - 1, False, False)
    assert snap(float_bits(8192.0)) == (SNAP_MAX, True, False)
    assert snap(float_bits(-8192.0)) == (SNAP_MIN, False, False)
    assert snap(float_bits(-8192.001953125)) == (SNAP_MIN, False, False)
    assert snap(float_bits(-8192.0029296875)) == (SNAP_MIN, True, False)
    assert snap(float_bits(-8192.00390625)) == (SNAP_MIN, True, False)
    assert snap(float_bits(1.0e10)) == (SNAP_MAX, True, False)
    assert snap(float_bits(-3.0e38)) == (SNAP_MIN, True, False)


def test_snap_ties():
    assert snap(float_bits(1 / 512)) == (0, False, False)
    assert snap(float_bits(3 / 512)) == (2, False, False)
    assert snap(float_bits(5 / 512)) == (2, False, False)
    assert snap(float_bits(7 / 512)) == (4, False, False)
    assert snap(float_bits(-1 / 512)) == (0, False, False)
    assert snap(float_bits(-3 / 512)) == (-2, False, False)
    assert snap(float_bits(-5 / 512)) == (-2, False, False)
    assert snap(float_bits(100.5 + 1 / 512)) == (25728, False, False)
    assert snap(float_bits(100.5 + 3 / 512)) == (25730, False, False)
    assert snap(float_bits(1.0 / 1024)) == (0, False, False)
    assert snap(float_bits(3.0 / 1024)) == (1, False, False)


def test_snap_special():
    assert snap(0x00000000) == (0, False, False)
    assert snap(0x80000000) == (0, False, False)
    assert snap(0x00000001) == (0, False, False)
    assert snap(0x807FFFFF) == (0, False, False)
    assert snap(0x7F800000) == (SNAP_MAX, True, False)
    assert snap(0xFF800000) == (SNAP_MIN, True, False)
    assert snap(0x7FC00000) == (0, False, True)
    assert snap(0x7F800001) == (0, False, True)
    assert snap(0xFFFFFFFF) == (0, False, True)
    assert snap(float_bits(1.0)) == (256, False, False)
    assert snap(float_bits(-1.5)) == (-384, False, False)
    assert snap(float_bits(1 / 256)) == (1, False, False)


def test_vertex_flags():
    vertex = snap_vertex(0x7FC00000, 0x7F800000)
    assert vertex.nan and vertex.guard
    vertex = snap_vertex(float_bits(2.0), float_bits(-9000.0))
    assert (vertex.x, vertex.y, vertex.guard, vertex.nan) == (512, SNAP_MIN, True, False)


def unit_triangle(flip=False):
    vertices = [Vertex(0, 0), Vertex(256, 0), Vertex(0, 256)]
    if flip:
        vertices[1], vertices[2] = vertices[2], vertices[1]
    return vertices


def test_unit_triangle_record():
    descriptor = encode_descriptor([0, 1, 2], 0, 0, 0, 0x5A5)
    result = classify(unit_triangle(), descriptor, Config())
    assert result.survive and result.determinant == 65536
    record = result.record
    assert [field(record, 140 * e, 23) for e in range(3)] == [0, -256, 256]
    assert [field(record, 140 * e + 23, 23) for e in range(3)] == [256, -256, 0]
    assert [field(record, 140 * e + 46, 47) for e in range(3)] == [32768, 131072, 32768]
    assert [field(record, 140 * e + 93, 47) for e in range(3)] == [-32768, 0, -32768]
    assert [field(record, 420 + 14 * k, 14) for k in range(4)] == [0, 1, 0, 1]
    assert (record >> 476) & 0xFFF == 0x5A5
    assert (record >> 491) & 7 == 1
    assert record >> 494 == 0


def test_winding_and_cull_mode():
    config = Config()
    back = classify(unit_triangle(flip=True), encode_descriptor([0, 1, 2], 0, 0, 0, 0), config)
    assert not back.survive and 'back' in back.classes
    front = classify(unit_triangle(flip=True), encode_descriptor([0, 1, 2], 0, 1, 0, 0), config)
    assert front.survive and front.front
    # negated edges of the flipped triangle
    assert [field(front.record, 140 * e, 23) for e in range(3)] == [256, -256, 0]
    assert [field(front.record, 140 * e + 23, 23) for e in range(3)] == [0, -256, 256]
    assert [field(front.record, 140 * e + 46, 47) for e in range(3)] == [32768, 131072, 32768]
    config.cull_mode = 2
    assert not classify(unit_triangle(flip=True), encode_descriptor([0, 1, 2], 0, 1, 0, 0), config).survive
    assert classify(unit_triangle(flip=True), encode_descriptor([0, 1, 2], 0, 0, 0, 0), config).survive
    config.cull_mode = 0
    assert classify(unit_triangle(), encode_descriptor([0, 1, 2], 0, 1, 0, 0), config).survive


def test_degenerate_nan_guard():
    config = Config()
    line = [Vertex(0, 0), Vertex(256, 256), Vertex(512, 512)]
    assert 'degenerate' in classify(line, 0, config).classes
    nan = unit_triangle()
    nan[2] = Vertex(0, 256, nan=True)
    assert not classify(nan, 0, config).survive
    guard = unit_triangle()
    guard[1] = Vertex(SNAP_MAX, 0, guard=True)
    result = classify(guard, 0, config)
    assert result.survive and result.guard
    assert (result.record >> 493) & 1
    config.cull_mode = 5
    assert not classify(guard, 0, config).survive


def test_degenerate_at_full_range():
    # edge constants of about 2^41 that cancel exactly
    line = [Vertex(-1209342, 148188), Vertex(-777669, -1339224), Vertex(-1497124, 1139796)]
    config = Config()
    config.cull_mode = 0
    for winding in (0, 1):
        result = classify(line, encode_descriptor([0, 1, 2], 0, winding, 0, 0), config)
        assert result.determinant == 0 and not result.survive
        assert result.classes == {'degenerate'}


def test_inner_coverage():
    big = [Vertex(0, 0), Vertex(256 * 8, 0), Vertex(0, 256 * 8)]
    result = classify(big, 0, Config())
    # D = 2048 * 2048, largest push (2048 + 2048) * 128
    assert result.determinant == 4194304 and result.inner


def test_scissor_clip_and_empty():
    config = Config()
    config.scissor_x[3] = scissor_word(1, 1)
    config.scissor_y[3] = scissor_word(-5, 0)
    result = classify(unit_triangle(), encode_descriptor([0, 1, 2], 0, 0, 3, 0), config)
    assert result.survive
    assert [field(result.record, 420 + 14 * k, 14) for k in range(4)] == [1, 1, 0, 0]
    config.scissor_x[4] = scissor_word(2, 100)
    result = classify(unit_triangle(), encode_descriptor([0, 1, 2], 0, 0, 4, 0), config)
    assert not result.survive and 'empty' in result.classes
    config.scissor_y[5] = scissor_word(1, 0)
    assert not classify(unit_triangle(), encode_descriptor([0, 1, 2], 0, 0, 5, 0), config).survive
    assert config.scissor(0) == (-8192, 8191, -8192, 8191)


def vertex_data(points):
    data = 0
    for k, (x, y) in enumerate(points):
        data |= float_bits(x) << (64 * k) | float_bits(y) << (64 * k + 32)
    return data


def test_stream_release_and_reuse():
    stream = Stream()
    config = Config()
    for beat in range(9):
        stream.vertex_beat_in(3, vertex_data([(beat * 2.0, 0.0), (beat * 2.0, 1.0)]), beat)
    # first triangle keeps slot 0, second releases it, third names vertex 16 in slot 0
    stream.descriptor_in(encode_descriptor([0, 1, 2], 0b110, 0, 0, 0), 8, config)
    stream.descriptor_in(encode_descriptor([0, 3, 4], 0b111, 0, 0, 1), 8, config)
    for slot in range(5, 16):
        stream.descriptor_in(encode_descriptor([slot, slot, slot], 0b111, 0, 0, 2), 8, config)
    result, numbers = stream.descriptor_in(encode_descriptor([0, 0, 0], 0b001, 0, 0, 3), 8, config)
    assert numbers == [16, 16, 16]
    assert stream.unreleased() == [17]


def test_producer_rules():
    stream = Stream()
    config = Config()
    stream.vertex_beat_in(1, vertex_data([(0.0, 0.0)]), 0)
    stream.vertex_beat_in(3, vertex_data([(1.0, 0.0), (0.0, 1.0)]), 1)
    try:
        stream.descriptor_in(encode_descriptor([0, 1, 2], 0b111, 0, 0, 0), 0, config)
        assert False, 'vertex sent after its descriptor was accepted'
    except ProducerError:
        pass
    try:
        stream.descriptor_in(encode_descriptor([0, 1, 3], 0b111, 0, 0, 0), 1, config)
        assert False, 'vertex never sent was accepted'
    except ProducerError:
        pass


def test_registers():
    assert register_access(CULL_MODE, True, 2) == 'ok'
    assert register_access(CULL_MODE, True, 1) == 'error'
    assert register_access(CULL_MODE + 2, False, 2) == 'error'
    assert register_access(STATUS, True, 2) == 'error'
    assert register_access(STATUS, False, 2) == 'ok'
    assert register_access(0x014, False, 2) == 'error'
    assert register_access(SCISSOR_BASE + 0x3C, False, 2) == 'ok'
    assert register_access(SCISSOR_BASE + 0x40, False, 2) == 'error'


if __name__ == '__main__':
    tests = [value for name, value in sorted(globals().items()) if name.startswith('test_')]
    for test in tests:
        test()
    print('%d model tests passed' % len(tests))
