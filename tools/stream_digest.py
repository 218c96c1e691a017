#!/usr/bin/env python3
# ============================================================================
# stream_digest.py
# Word count and digest of a captured stream
# ============================================================================
"""Usage:
  stream_digest.py write --stream CAPTURE.bin --out FILE --title TEXT --source TEXT
  stream_digest.py check --digest FILE --stream CAPTURE.bin [--reference CAPTURE.bin]
  stream_digest.py check --sources --digest FILE --stream CAPTURE.bin
  stream_digest.py check --sorted --digest FILE --stream CAPTURE.bin
  stream_digest.py check --tracking [--sorted] --digest FILE --stream CAPTURE.bin
  stream_digest.py check --without-image [--sources] --digest FILE --stream CAPTURE.bin

write records the word count and SHA-256 of a device stream in a generated
file, and the same of each source's packets in stream order: the headers and
records of each camera, the IMU samples, the register reads and the
statistics and image rows of each camera, each with the void notice that
follows it. It also records each camera's headers and records sorted by
frame, headers first, then by track id, without void notices. check fails
unless the stream has exactly the word count and digest of the whole stream.
With --reference, the stream that the digest was written from, check also
names the first word that differs. check --sources compares each source's
packets instead of the whole stream, so it passes on a stream whose sources
interleave in another order. check --sorted compares each camera's sorted
packets, so it also passes when the records of one camera leave in another
order. check --tracking compares each camera's headers and records in stream
order alone, so a stream with statistics and image rows can be checked
against a digest written before they existed; with --sorted it is the
sorted check. check --without-image drops the statistics and image rows, with
the void notices that follow them, from the stream before the whole-stream
or source check, so the other sources' words and their interleaving can be
held against a digest written before the image stream existed."""

import argparse
import hashlib
import os
import struct
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_stream import (HEADER, RECORD, IMU, REGISTER, VOID, STATISTICS, IMAGE_ROW,  # noqa: E402
                            STATISTICS_LENGTH, IMAGE_ROW_LENGTH, StreamError, frames)

SOURCES = ["camera0", "camera1", "camera2", "camera3", "imu", "register"]
CAMERAS = SOURCES[:4]

# Digests written before the image stream have no image source lines
IMAGES = ["image0", "image1", "image2", "image3"]
IMAGE_LENGTHS = {STATISTICS: STATISTICS_LENGTH, IMAGE_ROW: IMAGE_ROW_LENGTH}


class DigestError(Exception):
    pass


def read_stream(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if not data:
        raise DigestError(f"{path}: empty stream")
    if len(data) % 4:
        raise DigestError(f"{path}: length {len(data)} is not a whole number of words")
    return data


def read_digest(path):
    values = {}
    sources = {}
    ordered = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split()
            if len(parts) == 4 and parts[0] == "source" and parts[1] in SOURCES + IMAGES and parts[1] not in sources:
                if not parts[2].isdigit() or len(parts[3]) != 64:
                    raise DigestError(f"{path} line {number}: malformed source line: {text}")
                sources[parts[1]] = (int(parts[2]), parts[3])
                continue
            if len(parts) == 4 and parts[0] == "sorted" and parts[1] in CAMERAS and parts[1] not in ordered:
                if not parts[2].isdigit() or len(parts[3]) != 64:
                    raise DigestError(f"{path} line {number}: malformed sorted line: {text}")
                ordered[parts[1]] = (int(parts[2]), parts[3])
                continue
            if len(parts) != 2 or parts[0] not in ("words", "sha256") or parts[0] in values:
                raise DigestError(f"{path} line {number}: not understood: {text}")
            values[parts[0]] = parts[1]
    if set(values) != {"words", "sha256"}:
        raise DigestError(f"{path}: needs one words line and one sha256 line")
    if not values["words"].isdigit() or len(values["sha256"]) != 64:
        raise DigestError(f"{path}: malformed words or sha256 value")
    if sources and set(sources) not in (set(SOURCES), set(SOURCES + IMAGES)):
        raise DigestError(f"{path}: source lines for {', '.join(sorted(sources))}, "
                          f"not for every one of {', '.join(SOURCES)}, with or without {', '.join(IMAGES)}")
    if ordered and set(ordered) != set(CAMERAS):
        raise DigestError(f"{path}: sorted lines for {', '.join(sorted(ordered))} only, "
                          f"not for every one of {', '.join(CAMERAS)}")
    return int(values["words"]), values["sha256"], sources, ordered


def split_sources(data, name):
    """Words of each source in stream order, a void notice with the packet before it."""
    words = struct.unpack(f"<{len(data) // 4}I", data)
    parts = {source: [] for source in SOURCES + IMAGES}
    last = None
    for at, where, kind, length, field in frames(words, name):
        if kind in (HEADER, RECORD):
            source = f"camera{field >> 14}"
        elif kind in IMAGE_LENGTHS:
            if length != IMAGE_LENGTHS[kind]:
                raise DigestError(f"{where}: packet of type {kind} with {length} payload words, "
                                  f"not {IMAGE_LENGTHS[kind]}")
            source = f"image{field >> 14}"
        elif kind == IMU:
            source = "imu"
        elif kind == REGISTER:
            source = "register"
        elif kind == VOID and last is not None:
            source = last
        else:
            raise DigestError(f"{where}: packet of no source")
        parts[source].extend(words[at:at + 1 + length])
        last = source
    return {source: struct.pack(f"<{len(part)}I", *part) for source, part in parts.items()}


def sort_cameras(data, name):
    """Words of each camera's headers and records, sorted by frame, header
    first, then track id and the words themselves; void notices left out."""
    words = struct.unpack(f"<{len(data) // 4}I", data)
    packets = {camera: [] for camera in CAMERAS}
    for at, where, kind, length, field in frames(words, name):
        if kind not in (HEADER, RECORD):
            continue
        if length < 2:
            raise DigestError(f"{where}: camera packet of {length} payload words")
        packet = words[at:at + 1 + length]
        frame = packet[1]
        track = packet[2] >> 16 if kind == RECORD else -1
        packets[f"camera{field >> 14}"].append(((frame, kind, track, packet), packet))
    parts = {}
    for camera, items in packets.items():
        flat = [word for _, packet in sorted(items) for word in packet]
        parts[camera] = struct.pack(f"<{len(flat)}I", *flat)
    return parts


def strip_image(data, name):
    """The stream without statistics and image rows and their void notices."""
    words = struct.unpack(f"<{len(data) // 4}I", data)
    kept = []
    image_last = False
    for at, where, kind, length, field in frames(words, name):
        if kind in IMAGE_LENGTHS or (kind == VOID and image_last):
            image_last = True
            continue
        image_last = False
        kept.extend(words[at:at + 1 + length])
    return struct.pack(f"<{len(kept)}I", *kept)


def write(args):
    data = read_stream(args.stream)
    name = os.path.basename(args.out)
    rule = "# " + "=" * 76
    with open(args.out, "w") as handle:
        handle.write(f"{rule}\n# {name}\n# {args.title}\n{rule}\n")
        for line in textwrap.wrap(f"Generated by tools/stream_digest.py from {args.source}.", 74):
            handle.write(f"# {line}\n")
        handle.write(f"words {len(data) // 4}\nsha256 {hashlib.sha256(data).hexdigest()}\n")
        for source, part in split_sources(data, args.stream).items():
            handle.write(f"source {source} {len(part) // 4} {hashlib.sha256(part).hexdigest()}\n")
        for camera, part in sort_cameras(data, args.stream).items():
            handle.write(f"sorted {camera} {len(part) // 4} {hashlib.sha256(part).hexdigest()}\n")
    print(f"stream_digest: {len(data) // 4} words written to {args.out}")
    return 0


def check_parts(args):
    _, _, sources, ordered = read_digest(args.digest)
    if args.sorted:
        reference, kind = ordered, "sorted"
        parts = sort_cameras(read_stream(args.stream), args.stream)
    else:
        reference, kind = sources, "source"
        parts = split_sources(read_stream(args.stream), args.stream)
        if args.tracking:
            parts = {camera: parts[camera] for camera in CAMERAS}
        elif args.without_image:
            parts = {source: part for source, part in parts.items() if source in SOURCES}
    if not reference:
        raise DigestError(f"{args.digest}: no {kind} lines to check against")
    failures = 0
    for source, part in parts.items():
        if source not in reference:
            # image packets that a digest from before the image stream cannot hold
            failures += len(part) > 0
            if part:
                print(f"stream_digest: {kind} {source:<9} {len(part) // 4:>6} words, no reference line, DIFFERENT")
            continue
        words, digest = reference[source]
        got = hashlib.sha256(part).hexdigest()
        same = len(part) // 4 == words and got == digest
        failures += not same
        print(f"stream_digest: {kind} {source:<9} {len(part) // 4:>6} words, reference {words:>6}, "
              f"{'equal' if same else 'DIFFERENT'}")
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def check(args):
    if args.sources or args.sorted or args.tracking:
        return check_parts(args)
    words, digest, _, _ = read_digest(args.digest)
    data = read_stream(args.stream)
    if args.without_image:
        data = strip_image(data, args.stream)
    got = hashlib.sha256(data).hexdigest()
    count = len(data) // 4
    print(f"stream_digest: {args.stream}: {count} words, sha256 {got}")
    print(f"stream_digest: {args.digest}: {words} words, sha256 {digest}")
    if args.reference:
        reference = read_stream(args.reference)
        if hashlib.sha256(reference).hexdigest() != digest:
            raise DigestError(f"{args.reference} is not the stream of {args.digest}")
        ours = struct.unpack(f"<{count}I", data)
        theirs = struct.unpack(f"<{len(reference) // 4}I", reference)
        for index, (a, b) in enumerate(zip(ours, theirs)):
            if a != b:
                print(f"stream_digest: first difference at word {index}: 0x{a:08X}, reference 0x{b:08X}")
                break
    if count != words or got != digest:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main(argv):
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("--stream", required=True)
    w.add_argument("--out", required=True)
    w.add_argument("--title", required=True)
    w.add_argument("--source", required=True)
    c = sub.add_parser("check")
    c.add_argument("--digest", required=True)
    c.add_argument("--stream", required=True)
    c.add_argument("--reference")
    c.add_argument("--sources", action="store_true")
    c.add_argument("--sorted", action="store_true")
    c.add_argument("--tracking", action="store_true", help="headers and records of each camera only")
    c.add_argument("--without-image", action="store_true", help="statistics and image rows left out")
    args = parser.parse_args(argv[1:])
    if args.command == "check" and args.sources and (args.sorted or args.tracking):
        parser.error("--sources excludes --sorted and --tracking")
    if args.command == "check" and args.reference and (args.sources or args.sorted or args.tracking):
        parser.error("--reference goes with the whole-stream check only")
    try:
        return write(args) if args.command == "write" else check(args)
    except (DigestError, StreamError, OSError, struct.error) as error:
        print(f"stream_digest: {error}")
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
