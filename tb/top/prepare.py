#!/usr/bin/env python3
# ============================================================================
# prepare.py
# Scenario description to testbench settings
# ============================================================================
"""Turns tests/cases/top_<name>.txt into the files that the testbench, the
model and the comparator read. Usage: prepare.py SCENARIO OUTDIR FRAMEDIR."""

import hashlib
import os
import sys

REGISTERS = {
    "ID": 0x000, "VERSION": 0x004, "CONTROL": 0x008, "STATUS": 0x00C,
    "TRIG_PERIOD": 0x010, "TRIG_WIDTH": 0x014, "EXPOSURE_OFFSET": 0x018,
    "TIME_US": 0x01C, "HARRIS_THRESHOLD": 0x020, "LK_CAP": 0x024,
    "LK_EPSILON": 0x028, "LK_MIN_TRACE": 0x02C, "IMU_CONFIG": 0x030,
    "CMD_ERRORS": 0x034, "LK_REJECT": 0x038, "PREDICTOR": 0x03C, "CAM0_FRAMES": 0x040,
    "CAM1_FRAMES": 0x044, "CAM2_FRAMES": 0x048, "CAM3_FRAMES": 0x04C, "IMAGE_CONTROL": 0x050,
}

# Reset values of the interface specification, section 2; None is not predictable
DEFAULTS = {
    0x000: 0x5056494F, 0x004: 0x00010003, 0x008: 0x1F, 0x00C: None,
    0x010: 11111, 0x014: 100, 0x018: 0, 0x01C: None, 0x020: 0x100000,
    0x024: 10, 0x028: 3, 0x02C: 256, 0x030: 0x00020C22, 0x034: 0, 0x038: 17, 0x03C: 1,
    0x040: None, 0x044: None, 0x048: None, 0x04C: None, 0x050: 0,
}

ONE_SHOT = 0x10000

TRIGGER_US = 1000.0
PERIOD_US = 11111.0
TAIL_US = 10900.0
START_US = 600.0


class ScenarioError(Exception):
    pass


def number(text):
    return int(text, 0)


def fields(tokens, line_number):
    result = {}
    for token in tokens:
        if "=" not in token:
            raise ScenarioError(f"line {line_number}: expected key=value, got '{token}'")
        key, value = token.split("=", 1)
        result[key] = value
    return result


def register(name, line_number):
    if name.upper() in REGISTERS:
        return REGISTERS[name.upper()]
    try:
        return number(name)
    except ValueError:
        raise ScenarioError(f"line {line_number}: unknown register '{name}'") from None


def stored(address, value):
    """Value a register holds after a write, or None where the specification is silent."""
    if address == 0x010:
        return max(value, 1000)
    if address == 0x024:
        return min(max(value, 1), 10)
    if address in (0x008, 0x014, 0x018, 0x020, 0x02C, 0x030):
        return value
    if address == 0x038:
        return value & 0xFF
    if address == 0x03C:
        return value & 1
    if address == 0x050:
        return value & 0x1FF0F
    if address == 0x028:
        # the width of LK_EPSILON is not specified; only its low byte is predictable
        return value & 0xFF
    return "ignored"


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    scenario_path, out_dir, frame_root = argv[1], argv[2], argv[3]
    with open(scenario_path) as handle:
        lines = handle.read().splitlines()

    section = None
    scene_lines = []
    bench = []
    for line_number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if line in ("[scene]", "[bench]"):
            section = line[1:-1]
            continue
        if section == "scene":
            scene_lines.append((line_number, line))
        elif section == "bench":
            bench.append((line_number, line))
        else:
            raise ScenarioError(f"line {line_number}: text outside [scene] or [bench]")
    if not scene_lines:
        raise ScenarioError("no [scene] section")

    # A scene file named by an include line takes its place. A setting that
    # the scenario gives itself (frames, for example) replaces the included
    # one, while objects, events and writes add up.
    def scene_key(text):
        return text.partition("=")[0].strip()

    own = {scene_key(line) for _, line in scene_lines} - {"include", "object", "event", "write"}
    expanded = []
    for line_number, line in scene_lines:
        if scene_key(line) != "include":
            expanded.append((line_number, line))
            continue
        try:
            with open(line.partition("=")[2].strip()) as handle:
                included = handle.read().splitlines()
        except OSError as error:
            raise ScenarioError(f"line {line_number}: {error}") from None
        for text in included:
            text = text.split("#", 1)[0].strip()
            if text and scene_key(text) not in own:
                expanded.append((line_number, text))
    scene_lines = expanded

    # ------------------------------------------------------------------------
    # Scene: events and writes that the model applies too
    # ------------------------------------------------------------------------

    # A scene write may name its own time (trigger=, at_us=), which must lie
    # after the trigger before its frame; the model sees the write without it.
    frames = None
    events = []
    writes = []
    model_lines = []
    for line_number, line in scene_lines:
        key, _, value = line.partition("=")
        key = key.strip()
        value = value.strip()
        if key == "frames":
            frames = int(value)
        elif key == "event":
            tokens = value.split()
            item = fields(tokens[1:], line_number)
            item["kind"] = tokens[0]
            events.append(item)
        elif key == "write":
            item = fields(value.split(), line_number)
            frame = int(item["frame"])
            trigger = int(item.pop("trigger", frame - 1))
            at_us = float(item.pop("at_us", -1.0))
            if "at_us" in value and trigger != frame - 1:
                raise ScenarioError(f"line {line_number}: a timed write must follow trigger {frame - 1}")
            writes.append((frame, register(item["register"], line_number), number(item["value"]), at_us))
            line = "write = " + " ".join(f"{k}={v}" for k, v in item.items())
        model_lines.append((line_number, line))
    scene_lines = model_lines
    if frames is None:
        raise ScenarioError("scene has no frame count")

    # ------------------------------------------------------------------------
    # Bench settings
    # ------------------------------------------------------------------------

    cameras = [{"ppm": 0.0, "drift": 0.0} for _ in range(4)]
    usb = {"ppm": 20.0, "stall_percent": 0, "stall_max": 16, "seed": 1}
    imu = {"period_us": 1000.0, "first_us": 1500.0, "pulse_us": 20.0, "double_at": -1, "double_us": 5.0}
    end_offset_us = 2600.0
    end_trigger = frames
    deadline_ms = None
    write_at_us = TAIL_US
    capture_resets = set()
    commands = []
    stalls = []
    clock_stops = []
    resets = []
    lost_restart = {}
    compare_extra = []
    rows_options = []
    tail_options = []
    late = []
    long_lines = {}
    faults = []
    limit_ms = None
    digest = ""
    digest_mode = "whole"
    for line_number, line in bench:
        tokens = line.split()
        head = tokens[0]
        item = fields(tokens[1:], line_number) if head != "compare" else {}
        if head.startswith("camera") and head[6:].isdigit():
            camera = int(head[6:])
            for key in item:
                if key not in ("ppm", "drift"):
                    raise ScenarioError(f"line {line_number}: unknown camera setting '{key}'")
                cameras[camera][key] = float(item[key])
        elif head == "usb":
            for key, value in item.items():
                if key not in usb:
                    raise ScenarioError(f"line {line_number}: unknown usb setting '{key}'")
                usb[key] = float(value) if key == "ppm" else int(value)
        elif head == "imu":
            for key, value in item.items():
                if key not in imu:
                    raise ScenarioError(f"line {line_number}: unknown imu setting '{key}'")
                imu[key] = int(value) if key == "double_at" else float(value)
        elif head == "end":
            end_offset_us = float(item["after_us"])
            end_trigger = int(item.get("trigger", frames))
        elif head == "limit":
            limit_ms = float(item["ms"])
        elif head == "deadline":
            deadline_ms = float(item["ms"])
        elif head == "write_at":
            write_at_us = float(item["us"])
        elif head in ("read", "write", "raw"):
            trigger = int(item.get("trigger", -1))
            at_us = float(item["at_us"])
            entry = {"kind": head, "trigger": trigger, "at_us": at_us, "line": line_number}
            if head == "raw":
                entry["word"] = number(item["word"])
                entry["be"] = number(item.get("be", "0xF"))
                entry["expect_error"] = True
            else:
                entry["address"] = register(item["register"], line_number)
                if head == "write":
                    entry["value"] = number(item["value"])
                elif "expect" in item:
                    entry["expect"] = number(item["expect"])
            if head == "read":
                entry["reply_us"] = float(item.get("within_us", 0.0))
                entry["take_us"] = float(item.get("take_within_us", 0.0))
            commands.append(entry)
        elif head == "stall":
            stalls.append((int(item.get("trigger", -1)), float(item["at_us"]), float(item["for_us"])))
        elif head == "clock_stop":
            if set(item) - {"trigger", "at_us", "for_us", "on_host_word", "after_cycles"}:
                raise ScenarioError(f"line {line_number}: a clock_stop takes trigger=, at_us=, for_us=, "
                                    f"on_host_word= and after_cycles=")
            if "after_cycles" in item and "on_host_word" not in item:
                raise ScenarioError(f"line {line_number}: after_cycles= counts from on_host_word=")
            word = number(item["on_host_word"]) if "on_host_word" in item else None
            if word is not None and not 0 <= word <= 0xFFFFFFFF:
                raise ScenarioError(f"line {line_number}: on_host_word is a 32-bit word")
            clock_stops.append((int(item.get("trigger", -1)), float(item["at_us"]), float(item["for_us"]), word,
                                int(item.get("after_cycles", 0))))
        elif head == "reset":
            if item["kind"] not in ("board", "pix", "core", "usb", "pclk0", "pclk1", "pclk2", "pclk3"):
                raise ScenarioError(f"line {line_number}: unknown reset kind '{item['kind']}'")
            if item["kind"].startswith("pclk"):
                capture_resets.add(int(item["kind"][4:]))
            # a reset placed in the device stream, armed at its time
            mark = (0, 0, 4, 0)
            if "on_type" in item or "on_write" in item:
                if ("on_type" in item) == ("on_write" in item):
                    raise ScenarioError(f"line {line_number}: a reset takes on_type= or on_write=, not both")
                side = 0 if "on_type" in item else 1
                kind = int(item["on_type"] if side == 0 else item["on_write"])
                camera = int(item.get("camera", 4))
                if kind not in range(1, 8) or camera not in range(0, 5) or (side == 1 and kind not in (6, 7)) \
                        or (side == 1 and camera > 3):
                    raise ScenarioError(f"line {line_number}: on_type is a packet type, on_write 6 or 7 with "
                                        f"a camera")
                mark = (kind, side, camera, int(item.get("after_words", 0)))
                if side == 1 and mark[3] < 1:
                    raise ScenarioError(f"line {line_number}: on_write needs after_words of at least 1, "
                                        f"so that the frame of the packet is known")
            elif "at_us" not in item:
                raise ScenarioError(f"line {line_number}: a reset needs at_us=")
            resets.append((item["kind"], int(item.get("trigger", -1)), float(item.get("at_us", 0.0)),
                           float(item["for_us"])) + mark)
            # a read queued as the reset is asserted waits for its release
            if "read" in item:
                commands.append({"kind": "read", "trigger": int(item.get("trigger", -1)),
                                 "at_us": float(item.get("at_us", 0.0)), "line": line_number,
                                 "address": register(item["read"], line_number), "reply_us": 0.0,
                                 "take_us": 0.0, "reset": len(resets) - 1})
        elif head == "image":
            if item.get("drops") not in ("none", "some") or set(item) - {"drops", "frames"}:
                raise ScenarioError(f"line {line_number}: an image line takes drops=none|some and frames=A:B")
            first, _, last = item.get("frames", f"0:{frames - 1}").partition(":")
            rows_options.append(f"--drops {item['drops']}:{int(first)}:{int(last)}")
        elif head == "late":
            late.append((int(item["camera"]), int(item["frame"]), float(item["us"])))
        elif head == "long_line":
            if set(item) != {"camera", "frame", "row", "extra"}:
                raise ScenarioError(f"line {line_number}: a long_line takes camera=, frame=, row= and extra=")
            key = (int(item["camera"]), int(item["frame"]))
            row, extra = int(item["row"]), int(item["extra"])
            if key in long_lines:
                raise ScenarioError(f"line {line_number}: one long line per camera and frame")
            # LV must fall inside the line of 800 PCLK, which starts 80 PCLK before its first pixel
            if not 0 <= row < 480 or not 1 <= extra <= 80:
                raise ScenarioError(f"line {line_number}: long_line row is 0 to 479 and extra 1 to 80")
            long_lines[key] = [row, extra, line_number, False]
        elif head == "lost":
            lost_restart[int(item["camera"])] = (float(item["restart_us"]), item.get("mode", "resume"))
        elif head == "fault":
            if item["kind"] not in ("detection_drop", "pyramid_overflow", "late_mask", "mask_drop"):
                raise ScenarioError(f"line {line_number}: unknown fault kind '{item['kind']}'")
            if any(int(item["camera"]) == fault[1] for fault in faults):
                raise ScenarioError(f"line {line_number}: the bench holds one fault per camera")
            faults.append((item["kind"], int(item["camera"]), int(item["trigger"]), float(item["at_us"]),
                           float(item["for_us"])))
        elif head == "compare":
            compare_extra.extend(tokens[1:])
        elif head == "digest":
            digest = item["file"]
            if not os.path.isfile(digest):
                raise ScenarioError(f"line {line_number}: no digest file {digest}")
            digest_mode = item.get("mode", "whole")
            if digest_mode not in ("whole", "sorted") or set(item) - {"file", "mode"}:
                raise ScenarioError(f"line {line_number}: a digest line takes file= and mode=whole|sorted")
        elif head == "worst_case":
            tail_options += [f"--cap-frame {int(item['frame'])}", f"--tracks {int(item.get('tracks', 192))}",
                             f"--cap {int(item.get('cap', 10))}"]
        elif head == "busy":
            tail_options.append(f"--busy {int(item['frame'])}:{int(item['trigger'])}:{float(item['at_us'])}:"
                                f"{item['cameras']}")
        elif head == "overlap":
            tail_options.append(f"--overlap {int(item['frame'])}:{item['grid_rows']}:{item['cameras']}")
        else:
            raise ScenarioError(f"line {line_number}: unknown bench line '{head}'")

    # Scene writes go out in the tail of the frame before the one they apply to
    for frame, address, value, at_us in writes:
        trigger = frame - 1
        if at_us < 0:
            at_us = write_at_us if trigger >= 0 else START_US
        commands.append({"kind": "write", "trigger": trigger, "at_us": at_us, "address": address,
                         "value": value, "line": 0})

    def nominal(entry):
        base = 0.0 if entry["trigger"] < 0 else TRIGGER_US + PERIOD_US * entry["trigger"]
        return base + entry["at_us"]

    commands.sort(key=nominal)

    # ------------------------------------------------------------------------
    # Output files
    # ------------------------------------------------------------------------

    os.makedirs(out_dir, exist_ok=True)
    scene_text = "\n".join(line for _, line in scene_lines) + "\n"
    with open(os.path.join(out_dir, "scene.scene"), "w") as handle:
        handle.write(scene_text)
    frame_dir = os.path.join(frame_root, hashlib.sha256(scene_text.encode()).hexdigest()[:16])
    with open(os.path.join(out_dir, "frame_dir"), "w") as handle:
        handle.write(frame_dir + "\n")
    with open(os.path.join(out_dir, "frames"), "w") as handle:
        handle.write(f"{frames}\n")

    # cameras
    # The last row of a frame cut by a capture reset ends at the cut in the
    # capture logic, padded if it holds fewer than 640 pixels, while the
    # sensor sends it whole. A short_line event on that row tells the model
    # where the reset cuts it, and the bench checks the cut.
    cut_rows = {}
    cuts = []
    for event in events:
        if event["kind"] == "lost" and int(event["camera"]) in capture_resets:
            cut_rows[(int(event["camera"]), int(event["frame"]))] = int(event["rows"]) - 1
    camera_events = [[] for _ in range(4)]
    lost = []
    for event in events:
        camera = int(event["camera"])
        frame = int(event["frame"])
        kind = event["kind"]
        if kind == "short":
            camera_events[camera].append(f"event {frame} short {int(event['rows'])} 0 0")
        elif kind == "long_frame":
            camera_events[camera].append(f"event {frame} long_frame 4 0 0")
        elif kind == "long_line" and (camera, frame) in long_lines:
            placed = long_lines[(camera, frame)]
            placed[3] = True
            camera_events[camera].append(f"event {frame} long_line {placed[0]} {placed[1]} 0")
        elif kind == "long_line":
            camera_events[camera].append(f"event {frame} long_line 7 12 0")
        elif kind == "short_line" and int(event["length"]) == 640 and \
                ((camera, frame) not in long_lines or long_lines[(camera, frame)][0] != int(event["row"])):
            raise ScenarioError(f"short_line of 640 pixels in row {event['row']} of camera {camera} frame {frame} "
                                f"needs a bench long_line on that row")
        elif kind == "short_line" and cut_rows.get((camera, frame)) == int(event["row"]):
            cuts.append((camera, frame, int(event["row"]), int(event["length"])))
        elif kind == "short_line" and int(event["length"]) == 640:
            # a long line that a trigger cuts after its 640th pixel goes to the model alone
            pass
        elif kind == "short_line":
            camera_events[camera].append(f"event {frame} short_line {int(event['row'])} {int(event['length'])} 0")
        elif kind == "no_frame":
            camera_events[camera].append(f"event {frame} no_frame 0 0 0")
        elif kind == "untriggered":
            camera_events[camera].append(f"event {frame} untriggered 0 0 0")
        elif kind == "lost" and camera in capture_resets:
            # a capture domain reset alone, the sensor keeps running
            lost.append(f"{camera}:{frame}:{int(event['until'])}")
        elif kind == "lost":
            rows = int(event["rows"])
            until = int(event["until"])
            if camera not in lost_restart:
                raise ScenarioError(f"camera {camera} is lost in the scene but the bench has no 'lost' line")
            restart_us, mode = lost_restart[camera]
            stop_kind = "stop" if mode == "resume" else "stop_abort"
            # a loss at the trigger is a stop at the end of the previous frame
            if rows == 0:
                camera_events[camera].append(f"event {frame - 1} {stop_kind} 480 {until - 1} {int(restart_us)}")
            else:
                camera_events[camera].append(f"event {frame} {stop_kind} {rows} {until - 1} {int(restart_us)}")
            lost.append(f"{camera}:{frame}:{until}")
        else:
            raise ScenarioError(f"scene event '{kind}' has no camera fault")
    for (camera, frame), (row, extra, line_number, used) in sorted(long_lines.items()):
        if not used:
            raise ScenarioError(f"line {line_number}: no scene long_line event of camera {camera} frame {frame}")
    for camera in range(4):
        with open(os.path.join(out_dir, f"cam{camera}.cfg"), "w") as handle:
            handle.write(f"frames_dir {frame_dir}\nframes {frames}\n")
            handle.write(f"ppm {cameras[camera]['ppm']}\ndrift {cameras[camera]['drift']}\n")
            handle.write("trig_delay 64\n")
            for line in camera_events[camera]:
                handle.write(line + "\n")
            for late_camera, frame, delay_us in late:
                if late_camera == camera:
                    handle.write(f"event {frame} late {int(round(delay_us * 36.0))} 0 0\n")
            for cut_camera, frame, row, column in cuts:
                if cut_camera == camera:
                    handle.write(f"mark {frame} {row} {column}\n")

    # host, with the expected register reads
    shadow = dict(DEFAULTS)
    reset_times = sorted((TRIGGER_US + PERIOD_US * t if t >= 0 else 0.0) + at for kind, t, at, *_ in resets
                         if kind in ("pix", "board"))
    trigger_next = 0
    expected_reads = []
    command_errors = 0
    imu_off = []
    imu_enabled = True
    # each cmd line is one host word, numbered as the FT601 model reads them
    host_words = 0
    with open(os.path.join(out_dir, "ft601.cfg"), "w") as handle:
        for key, value in usb.items():
            handle.write(f"{key} {value}\n")
        for entry in commands:
            when = nominal(entry)
            while reset_times and reset_times[0] <= when:
                reset_times.pop(0)
                shadow = dict(DEFAULTS)
                command_errors = 0
            # the trigger that banks a set ONE_SHOT clears it with the mask
            while TRIGGER_US + PERIOD_US * trigger_next <= when:
                if shadow[0x050] & ONE_SHOT:
                    shadow[0x050] &= ~(ONE_SHOT | 0xF)
                trigger_next += 1
            trigger, at_us = entry["trigger"], entry["at_us"]
            if entry["kind"] == "write":
                address = entry["address"]
                handle.write(f"cmd {trigger} {at_us} {0x57000000 | address:08x} f 0 0 0 -1\n")
                handle.write(f"cmd {trigger} {at_us} {entry['value'] & 0xFFFFFFFF:08x} f 0 0 0 -1\n")
                host_words += 2
                if address in shadow:
                    value = stored(address, entry["value"])
                    if value != "ignored":
                        shadow[address] = value
                if address == 0x008:
                    enabled = bool(entry["value"] & 0x10)
                    if imu_enabled and not enabled:
                        imu_off.append([trigger, at_us + 20.0, None, None])
                    elif enabled and not imu_enabled:
                        imu_off[-1][2:] = [trigger, at_us]
                    imu_enabled = enabled
            elif entry["kind"] == "read":
                address = entry["address"]
                handle.write(f"cmd {trigger} {at_us} {0x52000000 | address:08x} f 1 {entry['take_us']} "
                             f"{entry['reply_us']} {entry.get('reset', -1)}\n")
                read_word = host_words
                host_words += 1
                if "expect" in entry:
                    expected, mask = entry["expect"], 0xFFFFFFFF
                elif address == 0x034:
                    expected, mask = command_errors, 0xFFFFFFFF
                elif address in shadow and shadow[address] is not None:
                    expected, mask = shadow[address], 0xFFFFFFFF
                    if address == 0x028 and expected > 0xFF:
                        expected, mask = expected & 0xFF, 0xFF
                elif address in shadow or address >= 0x80 or address & 3:
                    expected, mask = (0, 0) if address in shadow else (0, 0xFFFFFFFF)
                else:
                    expected, mask = 0, 0xFFFFFFFF
                expected_reads.append(f"0x{address:03X} 0x{expected:08X} 0x{mask:08X} {read_word}")
            else:
                handle.write(f"cmd {trigger} {at_us} {entry['word']:08x} {entry['be']:x} 0 0 0 -1\n")
                host_words += 1
                command_errors += 1
        for trigger, at_us, for_us in stalls:
            handle.write(f"stall {trigger} {at_us} {for_us}\n")
        for trigger, at_us, for_us, word, cycles in clock_stops:
            marked = 0 if word is None else 1
            handle.write(f"clock_stop {trigger} {at_us} {for_us} {marked} {word or 0:08x} {cycles}\n")
    with open(os.path.join(out_dir, "reads.txt"), "w") as handle:
        for line in expected_reads:
            handle.write(line + "\n")

    with open(os.path.join(out_dir, "imu.cfg"), "w") as handle:
        for key, value in imu.items():
            handle.write(f"{key} {value}\n")
        handle.write(f"first_register {DEFAULTS[0x030] & 0xFF:x}\n")

    with open(os.path.join(out_dir, "bench.cfg"), "w") as handle:
        handle.write(f"end {end_trigger} {end_offset_us}\n")
        if limit_ms is None:
            limit_ms = (TRIGGER_US + PERIOD_US * (frames + 1) + end_offset_us) / 1000.0 * 1.2 + 5.0
        handle.write(f"limit_ms {limit_ms}\n")
        for kind, trigger, at_us, for_us, mark, side, camera, after in resets:
            handle.write(f"reset {kind} {trigger} {at_us} {for_us} {mark} {side} {camera} {after}\n")
        for camera, frame, row, column in cuts:
            handle.write(f"cut {camera} {frame} {row} {column}\n")
        for kind, camera, trigger, at_us, for_us in faults:
            handle.write(f"fault {kind} {camera} {trigger} {at_us} {for_us}\n")

    # forced faults are checked by tb/top/fault_check.py in place of the plain comparison
    with open(os.path.join(out_dir, "fault.args"), "w") as handle:
        handle.write(" ".join(f"--fault {kind}:{camera}" for kind, camera, _, _, _ in faults) + "\n")

    # image rows are expected once any write selects a camera
    selecting = any(address == 0x050 and value & 0xF for _, address, value, _ in writes) or \
        any(entry["kind"] == "write" and entry["address"] == 0x050 and entry["value"] & 0xF for entry in commands)
    with open(os.path.join(out_dir, "rows.args"), "w") as handle:
        handle.write(" ".join((["--expect-rows"] if selecting else []) + rows_options) + "\n")

    with open(os.path.join(out_dir, "tail.args"), "w") as handle:
        handle.write(" ".join(tail_options) + "\n")

    # word count and digest that the device stream must have exactly
    with open(os.path.join(out_dir, "digest.args"), "w") as handle:
        handle.write(digest + "\n")
    with open(os.path.join(out_dir, "digest_mode.args"), "w") as handle:
        handle.write(digest_mode + "\n")

    # comparator options
    if compare_extra == ["skip"] and digest:
        raise ScenarioError("a scenario with a digest cannot skip the comparison")
    if compare_extra == ["skip"]:
        with open(os.path.join(out_dir, "compare.args"), "w") as handle:
            handle.write("skip\n")
        return 0
    end_trigger_of_run = end_trigger
    options = [f"--frames 0:{frames - 1}"]
    if deadline_ms is not None:
        options.append(f"--deadline-ms {deadline_ms}")
    for item in lost:
        options.append(f"--lost {item}")
    for start_trigger, start_us, end_trigger, end_us in imu_off:
        if end_trigger is None:
            end_trigger, end_us = end_trigger_of_run, end_offset_us
        options.append(f"--imu-off {start_trigger}:{start_us}:{end_trigger}:{end_us}")
    options.extend(compare_extra)
    with open(os.path.join(out_dir, "compare.args"), "w") as handle:
        handle.write(" ".join(options) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (ScenarioError, KeyError, ValueError, OSError) as error:
        print(f"prepare.py: {error}", file=sys.stderr)
        sys.exit(1)
