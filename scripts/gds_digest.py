"""GDS digest without the writer's dates"""

import argparse
import hashlib
import struct
import sys

# record types whose whole body is a pair of time stamps
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
ENDLIB = 0x04


def gds_digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    # walk the records and zero each date body
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit the file")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} at byte {offset} has {length - 4} bytes, not 24")
            data[offset + 4:offset + length] = bytes(length - 4)
            dated += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break

    # the writer pads the last block with zeros after ENDLIB
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"{path}: {len(data) - offset} bytes after ENDLIB are not padding")
    if dated < 2:
        raise ValueError(f"{path}: found {dated} dated records, a library has at least two")
    return hashlib.sha256(bytes(data)).hexdigest()


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(listing, files):
    expected = {}
    with open(listing) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("sha256", "gds-digest") or len(fields[0]) != 64:
                raise ValueError(f"{listing}:{number}: expected 'DIGEST sha256|gds-digest NAME', got '{line}'")
            expected[fields[2]] = (fields[1], fields[0])
    failed = 0
    for path in files:
        name = path.rsplit("/", 1)[-1]
        if name not in expected:
            print(f"FAIL {path}: {listing} holds no digest for {name}")
            failed += 1
            continue
        kind, wanted = expected.pop(name)
        found = gds_digest(path) if kind == "gds-digest" else file_sha256(path)
        if found == wanted:
            print(f"PASS {path}: {kind} {found}")
        else:
            print(f"FAIL {path}: {kind} {found}, the release has {wanted}")
            failed += 1
    for name in expected:
        print(f"FAIL {name}: listed in {listing} but not given")
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--check", metavar="LIST", help="compare with the digests in LIST")
    args = parser.parse_args()
    try:
        if args.check:
            failed = check(args.check, args.files)
            sys.exit(1 if failed else 0)
        for path in args.files:
            print(f"{gds_digest(path)}  gds-digest  {path}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
