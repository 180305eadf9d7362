#!/usr/bin/env python3
# ============================================================================
# eth_cases.py : receive frames and transmit checks for the MAC testbench
# ============================================================================
"""Writes the receive frames for tb_fmi_eth and checks its transmit capture.

    eth_cases.py build OUTDIR     frames, expectations and an index include
    eth_cases.py check CAPTURE    every captured frame against the model
"""
import os
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from fmimodel import frames as fr  # noqa: E402

CARD_MAC = "02:00:00:00:74:00"
CARD_IP = "10.0.0.2"
CARD_PORT = fr.UDP_PORT
HOST_MAC = "02:00:00:00:00:01"
HOST_IP = "10.0.0.1"
HOST_PORT = 5555
OTHER_MAC = "02:00:00:00:00:09"
OTHER_IP = "10.0.0.9"
OTHER_PORT = 6000

# expected outcome of one frame when the FIFOs have room
CORE, CTRL, ARP, CRC, OTHER = range(5)
KIND_NAMES = ["CORE", "CTRL", "ARP", "CRC", "OTHER"]


def refcs(data):
    return data + fr.fcs(data)


def from_host(payload, **changes):
    fields = dict(src_mac=HOST_MAC, dst_mac=CARD_MAC, src_ip=HOST_IP, dst_ip=CARD_IP,
                  src_port=HOST_PORT, dst_port=CARD_PORT)
    fields.update(changes)
    return fr.udp_frame(payload, **fields)


def patch(frame, offset, value):
    body = bytearray(frame[:-4])
    body[offset:offset + len(value)] = value
    return refcs(bytes(body))


def fix_ip_checksum(frame):
    body = bytearray(frame[:-4])
    body[24:26] = b"\0\0"
    body[24:26] = struct.pack(">H", fr.ip_checksum(bytes(body[14:34])))
    return refcs(bytes(body))


def read_records(count, length):
    return [fr.read_record(1000 + i, "ACGT" * (length // 4) + "A" * (length % 4))
            for i in range(count)]


def catalogue():
    cases = []

    def add(name, kind, frame, payload=b""):
        cases.append((name, kind, bytes(frame), bytes(payload)))

    # good frames to each stream
    probe = fr.probe(1, 0)
    add("CORE_PROBE", CORE, from_host(probe), probe)
    batch = fr.read_batch(2, 360, read_records(30, 150))
    add("CORE_BATCH", CORE, from_host(batch), batch)
    lines = fr.load_lines(3, 64, [(i * 0x0101010101010101) & (2**64 - 1) for i in range(128)])
    add("CORE_LINES", CORE, from_host(lines), lines)
    jump = fr.load_jump(4, 0, [(i, i + 5) for i in range(16)])
    add("CORE_JUMP", CORE, from_host(jump), jump)
    sup = fr.load_super(5, 0, list(range(8)))
    add("CORE_SUPER", CORE, from_host(sup), sup)
    close = fr.load_close(6, 0x0123456789ABCDEF)
    add("CORE_CLOSE", CORE, from_host(close), close)
    rread = fr.reg_read(7, 0x10)
    add("CTRL_READ", CTRL, from_host(rread), rread)
    rwrite = fr.reg_write(8, 0x14, 0xDEADBEEF)
    add("CTRL_WRITE", CTRL, from_host(rwrite), rwrite)
    flash = fr.header(fr.FLASH, 0, 9, 0x00100000) + bytes(range(64))
    add("CTRL_FLASH", CTRL, from_host(flash), flash)
    middle = fr.read_batch(10, 80, read_records(8, 100))
    add("CORE_MIDDLE", CORE, from_host(middle), middle)
    other = fr.reg_read(11, 0x20)
    add("CTRL_OTHER_PEER", CTRL,
        from_host(other, src_mac=OTHER_MAC, src_ip=OTHER_IP, src_port=OTHER_PORT), other)

    # bad frames
    good = from_host(rread)
    bad = bytearray(good)
    bad[-1] ^= 0x01
    add("BAD_FCS", CRC, bad)
    bad = bytearray(from_host(batch))
    bad[200] ^= 0x40
    add("BAD_DATA", CRC, bad)
    add("RUNT", OTHER, refcs(good[:56]))
    add("TRUNCATED", OTHER, refcs(from_host(lines)[:500]))
    add("WRONG_MAC", OTHER, from_host(rread, dst_mac="02:00:00:00:74:01"))
    add("WRONG_IP", OTHER, from_host(rread, dst_ip="10.0.0.3"))
    add("WRONG_PORT", OTHER, from_host(rread, dst_port=7401))
    add("BAD_IP_SUM", OTHER, patch(good, 24, b"\x12\x34"))
    add("UNKNOWN_TYPE", OTHER, from_host(fr.header(0x55, 0, 1, 0)))
    add("REPLY_TYPE", OTHER, from_host(fr.header(fr.RESULT_BATCH, 0, 1, 0)))
    add("ODD_LENGTH", OTHER, from_host(fr.header(fr.REG_READ, 0, 1, 0) + b"\x01\x02"))
    add("BROADCAST_UDP", OTHER, from_host(rread, dst_mac="ff:ff:ff:ff:ff:ff"))
    add("NOT_IP", OTHER, patch(good, 12, b"\x86\xdd"))
    add("FRAGMENT", OTHER, fix_ip_checksum(patch(good, 20, b"\x20\x00")))
    add("GIANT", OTHER, from_host(fr.header(fr.READ_BATCH, 0, 1, 0) + bytes(1472)))
    add("IP_OPTIONS", OTHER, fix_ip_checksum(patch(good, 14, b"\x46")))

    # ARP
    add("ARP_REQUEST", ARP, fr.arp_request(HOST_MAC, HOST_IP, CARD_IP))
    add("ARP_OTHER", OTHER, fr.arp_request(HOST_MAC, HOST_IP, "10.0.0.77"))
    return cases


def build(outdir):
    os.makedirs(outdir, exist_ok=True)
    cases = catalogue()
    byte_lines, word_lines, table_lines, defines = [], [], [], []
    for index, (name, kind, frame, payload) in enumerate(cases):
        words = [struct.unpack_from(">I", payload, i)[0] for i in range(0, len(payload), 4)]
        table_lines += [f"{len(byte_lines):08x}", f"{len(frame):08x}",
                        f"{len(word_lines):08x}", f"{len(words):08x}", f"{kind:08x}"]
        byte_lines += [f"{b:02x}" for b in frame]
        word_lines += [f"{w:08x}" for w in words]
        defines.append(f"localparam int F_{name:<16} = {index};")
    with open(os.path.join(outdir, "rx_bytes.mem"), "w") as f:
        f.write("\n".join(byte_lines) + "\n")
    with open(os.path.join(outdir, "rx_words.mem"), "w") as f:
        f.write("\n".join(word_lines) + "\n")
    with open(os.path.join(outdir, "rx_table.mem"), "w") as f:
        f.write("\n".join(table_lines) + "\n")
    with open(os.path.join(outdir, "rx_cases.svh"), "w") as f:
        f.write("// generated by tb/unit/eth/eth_cases.py, do not edit\n")
        f.write(f"localparam int FRAME_CASES = {len(cases)};\n")
        f.write(f"localparam int RX_BYTES = {len(byte_lines)};\n")
        f.write(f"localparam int RX_WORDS = {max(1, len(word_lines))};\n")
        for k, kname in enumerate(KIND_NAMES):
            f.write(f"localparam int K_{kname} = {k};\n")
        f.write("\n".join(defines) + "\n")
    print(f"eth_cases: {len(cases)} frames, {len(byte_lines)} bytes")


def check(capture):
    """Each line: kind peer_mac peer_ip peer_port frame_hex (no preamble)."""
    failures = 0
    frames = 0
    with open(capture) as f:
        for number, line in enumerate(f, 1):
            kind, peer_mac, peer_ip, peer_port, data = line.split()
            frame = bytes.fromhex(data)
            frames += 1
            if kind == "ARP":
                request = fr.parse_arp(frame)
                expect = fr.ethernet(
                    HOST_MAC, CARD_MAC, fr.ETHERTYPE_ARP,
                    struct.pack(">HHBBH6s4s6s4s", 1, fr.ETHERTYPE_IPV4, 6, 4, 2,
                                fr.mac_bytes(CARD_MAC), fr.ip_bytes(CARD_IP),
                                fr.mac_bytes(HOST_MAC), fr.ip_bytes(HOST_IP)))
                ok = request is not None and request["operation"] == 2 and frame == expect
            else:
                payload = fr.parse_udp_frame(frame, int(peer_port))
                ident = struct.unpack_from(">H", frame, 18)[0] if len(frame) > 20 else 0
                expect = None if payload is None else fr.udp_frame(
                    payload, src_mac=CARD_MAC, dst_mac=bytes.fromhex(peer_mac),
                    src_ip=CARD_IP, dst_ip=bytes.fromhex(peer_ip), src_port=CARD_PORT,
                    dst_port=int(peer_port), ident=ident)
                expect = None if expect is None else expect[:12] + frame[12:14] + expect[14:]
                ok = payload is not None and frame == expect
            if not ok:
                failures += 1
                print(f"eth_cases check: frame {number} ({kind}) differs from the model")
    print(f"eth_cases check: {frames} frames, {failures} failures")
    if frames == 0:
        print("eth_cases check: no frames captured")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("build", "check"):
        sys.exit(__doc__)
    if sys.argv[1] == "build":
        build(sys.argv[2])
    else:
        sys.exit(check(sys.argv[2]))
