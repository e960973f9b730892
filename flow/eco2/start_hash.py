import argparse
import hashlib
import struct
import sys

# GDS records whose payload is a time stamp: BGNLIB and BGNSTR
DATE_RECORDS = (0x0102, 0x0502)


def def_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS writer stamps the library and every cell with the time of writing, so two streams
# of one layout differ only there. The dates are hashed as zeros.
def gds_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"start hash: {path} ends inside a record header")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"start hash: {path} has a bad record at byte {position}")
        record = data[position:position + length]
        if kind in DATE_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hash the start of the metal-only ECO and compare it with the recorded one.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--expect", help="file of recorded hashes: 'def HASH' and 'gds HASH' lines")
    args = parser.parse_args()

    found = {"def": def_hash(args.def_file), "gds": gds_hash(args.gds)}
    for kind, value in found.items():
        print(f"start {kind} {value}")
    if not args.expect:
        return

    expected = {}
    with open(args.expect) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in found:
                expected[fields[0]] = fields[1]
    for kind in found:
        if kind not in expected:
            sys.exit(f"start hash: no recorded {kind} hash in {args.expect}")
        if expected[kind] != found[kind]:
            sys.exit(f"start hash: the {kind} differs from the one recorded for release 1.4")
    print("start hash: DEF and GDS equal those of release 1.4")


if __name__ == "__main__":
    main()
