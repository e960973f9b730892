#!/usr/bin/env python3
"""Copy a PNG and add a text chunk that names its generator."""
import struct
import sys
import zlib


def main():
    source, target, note = sys.argv[1:4]
    data = open(source, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"picture_note: {source} is no PNG")
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    open(target, "wb").write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
