"""Tests of flow/checks/gds_md5.py on small GDS streams written here by hand."""
import importlib.util
import pathlib
import struct

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("gds_md5", ROOT / "flow/checks/gds_md5.py")
gds_md5 = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(gds_md5)


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(date, x=100, padding=b""):
    dates = struct.pack(">12H", *date, *date)
    xy = struct.pack(">10i", 0, 0, x, 0, x, 50, 0, 50, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)),
        record(0x0102, dates),
        record(0x0206, b"LIB\x00"),
        record(0x0305, bytes(16)),
        record(0x0502, dates),
        record(0x0606, b"TOP\x00"),
        record(0x0800),
        record(0x0D02, struct.pack(">H", 8)),
        record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, xy),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ]) + padding


def write(tmp_path, name, data):
    path = tmp_path / name
    path.write_bytes(data)
    return path


def test_dates_alone_do_not_change_the_sum(tmp_path):
    first = write(tmp_path, "a.gds", stream((2026, 12, 24, 6, 1, 38)))
    second = write(tmp_path, "b.gds", stream((2026, 12, 24, 16, 29, 51), padding=bytes(6)))
    assert first.read_bytes() != second.read_bytes()
    assert gds_md5.masked_md5(first) == gds_md5.masked_md5(second)


def test_a_moved_corner_changes_the_sum(tmp_path):
    date = (2026, 12, 24, 6, 1, 38)
    first = write(tmp_path, "a.gds", stream(date))
    second = write(tmp_path, "b.gds", stream(date, x=101))
    assert gds_md5.masked_md5(first) != gds_md5.masked_md5(second)


def test_a_cut_file_fails(tmp_path):
    data = stream((2026, 12, 24, 6, 1, 38))
    path = write(tmp_path, "cut.gds", data[:-6])
    with pytest.raises(ValueError):
        gds_md5.masked_md5(path)


def test_bytes_after_the_end_fail(tmp_path):
    path = write(tmp_path, "tail.gds", stream((2026, 12, 24, 6, 1, 38), padding=b"\x00\x01"))
    with pytest.raises(ValueError):
        gds_md5.masked_md5(path)


def test_the_command_line_fails_on_a_missing_file(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr("sys.argv", ["gds_md5.py", str(tmp_path / "missing.gds")])
    assert gds_md5.main() == 1
