#!/usr/bin/env python3
# ============================================================================
# gen_mgmt_cases.py  Management testbench frames and expected answers
# ============================================================================

import argparse
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import random  # noqa: E402

from l1vtx import outframe, regproto  # noqa: E402
from l1vtx.regproto import HELLO, READ, RMW, WRITE, Request  # noqa: E402

# ---- Addresses ----------------------------------------------------------------
# Board values are the assumed reset values of the management parameters
BOARD_MAC   = bytes.fromhex("024c31560001")
BOARD_IP    = bytes([192, 168, 1, 100])
CLIENT_MAC  = bytes.fromhex("02000000000a")
CLIENT_IP   = bytes([192, 168, 1, 10])
CLIENT_PORT = 40001

BOARD_ID         = 0x0000_0000
FIRMWARE_VERSION = 0x0000_0004
DOMAIN_RESET     = 0x0000_0014
SESSION          = 0x0000_0018
MDIO_DATA        = 0x0000_0024
FLASH_ADDRESS    = 0x0000_0034
LINK_ENABLE      = 0x0001_0004
ENGINE_SETTINGS  = 0x0001_001C
EVENTS           = 0x0002_0000
FRAMES_LOST      = 0x0002_0074
COUNTERS         = (EVENTS, FRAMES_LOST)
SPY_CONTROL      = 0x0010_0000
SPY_LINK         = 0x0011_0000
SPY_OUTPUT       = 0x0012_0000
UNMAPPED         = 0x0000_0040
MAC_DOMAIN_BIT   = 1 << 8
PHY_RX_BIT       = 1 << 9

SPY_ARM          = 1 << 4
SPY_DONE         = 1 << 12
SPY_REGISTERS    = 2 * outframe.FRAME_WORDS

ENGINE_FIELDS    = 0x00FF_07FF
MIN_DPHI_MASK    = 0x0000_07FF
MIN_DPHI_FLOOR   = 41

# Least bytes of the cut frame taken on mac_clk before the phy_rx_clk reset
CUT_TAKEN        = 8


# ---- Frames -------------------------------------------------------------------
def with_fcs(frame: bytes) -> bytes:
    frame = frame + bytes(max(0, 60 - len(frame)))
    return frame + struct.pack("<I", zlib.crc32(frame))


def ip_checksum(header: bytes) -> int:
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def udp_frame(source_mac, destination_mac, source_ip, destination_ip, source_port,
              destination_port, payload, flags=0x4000, identification=0) -> bytes:
    udp = struct.pack(">HHHH", source_port, destination_port, 8 + len(payload), 0) + payload
    header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), identification, flags, 64, 17, 0,
                         source_ip, destination_ip)
    header = header[:10] + struct.pack(">H", ip_checksum(header)) + header[12:]
    return with_fcs(destination_mac + source_mac + b"\x08\x00" + header + udp)


def arp_frame(operation, sender_mac, sender_ip, target_mac, target_ip, destination_mac) -> bytes:
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation, sender_mac, sender_ip,
                       target_mac, target_ip)
    return with_fcs(destination_mac + sender_mac + b"\x08\x06" + body)


def request_frame(payload: bytes) -> bytes:
    return udp_frame(CLIENT_MAC, BOARD_MAC, CLIENT_IP, BOARD_IP, CLIENT_PORT, regproto.UDP_PORT,
                     payload, identification=0x1234)


def answer_frame(payload: bytes) -> bytes:
    return udp_frame(BOARD_MAC, CLIENT_MAC, BOARD_IP, CLIENT_IP, regproto.UDP_PORT, CLIENT_PORT,
                     payload)


# ---- Register space seen by the engine ----------------------------------------
class BoardBus:
    def __init__(self):
        self.registers = {BOARD_ID: 0x4C31_5654, FIRMWARE_VERSION: 0x0001_0000, MDIO_DATA: 0,
                          FLASH_ADDRESS: 0, LINK_ENABLE: 0xF, ENGINE_SETTINGS: 0x0010_0029,
                          DOMAIN_RESET: 0, EVENTS: 0, FRAMES_LOST: 0}
        self.engine = None
        self.clk40_running = True
        self.spy_armed = False
        self.spy_done = False
        self.spy_words = None

    def read(self, address):
        if address == SESSION:
            return self.engine.current_session()
        if address in COUNTERS and not self.clk40_running:
            return None
        if address == DOMAIN_RESET:
            return 0
        if address == SPY_CONTROL:
            # The done bit is not defined while a second capture is armed
            if self.spy_armed and self.spy_done:
                raise ValueError("SPY_CONTROL read while a later capture is armed")
            return (SPY_ARM if self.spy_armed else 0) | (SPY_DONE if self.spy_done else 0)
        if SPY_OUTPUT <= address < SPY_OUTPUT + 4 * SPY_REGISTERS:
            if self.spy_armed:
                return None
            if self.spy_words is None:
                raise ValueError("SPY_OUTPUT read before any capture")
            word = self.spy_words[(address - SPY_OUTPUT) // 8]
            return word >> 32 if address & 4 else word & 0xFFFF_FFFF
        return self.registers.get(address)

    def write(self, address, value):
        if address == SPY_CONTROL:
            if value & SPY_ARM:
                self.spy_armed = True
            return True
        if address in (BOARD_ID, FIRMWARE_VERSION, SESSION) or address not in self.registers:
            return False
        if address in COUNTERS:
            if not self.clk40_running:
                return False
            value = 0
        if address == MDIO_DATA:
            value &= 0xFFFF
        if address == FLASH_ADDRESS:
            value &= 0x00FF_FFFF
        if address == ENGINE_SETTINGS:
            value &= ENGINE_FIELDS
            if (value & MIN_DPHI_MASK) < MIN_DPHI_FLOOR:
                value = (value & ~MIN_DPHI_MASK) | MIN_DPHI_FLOOR
        self.registers[address] = value
        return True

    def resets_engine(self, address, value):
        return address == DOMAIN_RESET and bool(value & MAC_DOMAIN_BIT)

    # A frame that was already running when the arm arrived is never captured
    def spy_frame(self, words, started_before_arm=False):
        if self.spy_armed and not started_before_arm:
            self.spy_words = list(words)
            self.spy_armed = False
            self.spy_done = True


# ---- Scenario -----------------------------------------------------------------
class Scenario:
    def __init__(self):
        self.bus = BoardBus()
        self.engine = regproto.Engine(self.bus)
        self.bus.engine = self.engine
        self.engine.power_up()
        self.client = regproto.Client(sequence=99)
        self.rx = bytearray()
        self.expect = bytearray()
        self.steps = []
        self.spy_words = []

    def send(self, frame: bytes, note: str):
        self.steps.append(f"send {len(self.rx)} {len(frame)} {note}")
        self.rx += frame

    def expect_frame(self, frame: bytes, note: str):
        self.steps.append(f"expect {len(self.expect)} {len(frame)} {note}")
        self.expect += frame

    def step(self, text: str):
        self.steps.append(text)

    def exchange(self, payload: bytes, note: str, corrupt_fcs=False):
        frame = request_frame(payload)
        if corrupt_fcs:
            frame = frame[:-1] + bytes([frame[-1] ^ 0x01])
            self.send(frame, note)
            self.step(f"quiet 2000 0 {note}")
            return None
        self.send(frame, note)
        answer = self.engine.receive((CLIENT_IP, CLIENT_PORT), payload)
        if answer is None:
            self.step(f"quiet 2000 0 {note}")
            return None
        self.expect_frame(answer_frame(answer), note)
        self.engine.transmitted()
        return answer

    def request(self, opcode, address, data=0, mask=0, note=""):
        payload = self.client.request(opcode, address, data, mask)
        answer = self.exchange(payload, note)
        outcome = self.client.accept(answer)
        return payload, outcome

    # Requests leave with the minimum gap, and the answers are checked after the
    # last one. An opcode of None repeats the request before it.
    def burst(self, requests):
        answers = []
        payload = None
        for opcode, address, data, mask, note in requests:
            if opcode is not None:
                payload = self.client.request(opcode, address, data, mask)
            self.send(request_frame(payload), note)
            answer = self.engine.receive((CLIENT_IP, CLIENT_PORT), payload)
            assert answer is not None
            self.engine.transmitted()
            self.client.accept(answer)
            answers.append((answer, note))
        for answer, note in answers:
            self.expect_frame(answer_frame(answer), note)
        return [regproto.decode_response(answer) for answer, _ in answers]

    def add_spy_frame(self, words) -> int:
        self.spy_words += words
        return len(self.spy_words) // outframe.FRAME_WORDS - 1

    def spy_frame(self, index, note):
        self.step(f"spy_frame {index} 0 {note}")
        self.bus.spy_frame(self.spy_frame_words(index))

    def spy_frame_words(self, index):
        first = index * outframe.FRAME_WORDS
        return self.spy_words[first:first + outframe.FRAME_WORDS]

    def read_spy_output(self, note):
        requests = [(READ, SPY_OUTPUT + 4 * index, 0, 0, f"{note}_{index}")
                    for index in range(SPY_REGISTERS)]
        return [answer.data for answer in self.burst(requests)]


# ---- Spy frames ---------------------------------------------------------------
def random_frame(rng: random.Random) -> list[int]:
    flags = outframe.ErrorFlags(crc=rng.getrandbits(4), window=rng.getrandbits(4),
                                dropcount=rng.randrange(256), outside=rng.randrange(256))
    return outframe.frame(rng.getrandbits(24), rng.getrandbits(4), rng.randrange(33), False,
                          rng.getrandbits(16), rng.getrandbits(13), rng.getrandbits(16), flags,
                          [rng.getrandbits(72) for _ in range(4)], rng.getrandbits(48))


def split_words(words):
    return [half for word in words for half in (word & 0xFFFF_FFFF, word >> 32)]


def arp_request() -> bytes:
    return arp_frame(1, CLIENT_MAC, CLIENT_IP, bytes(6), BOARD_IP, b"\xff" * 6)


def arp_reply() -> bytes:
    return arp_frame(2, BOARD_MAC, BOARD_IP, CLIENT_MAC, CLIENT_IP, CLIENT_MAC)


def build() -> Scenario:
    s = Scenario()

    s.send(arp_request(), "arp_request")
    s.expect_frame(arp_reply(), "arp_reply")

    # Another board's address is not answered
    s.send(arp_frame(1, CLIENT_MAC, CLIENT_IP, bytes(6), bytes([192, 168, 1, 99]), b"\xff" * 6),
           "arp_other")
    s.step("quiet 2000 0 arp_other")

    s.client.accept(s.exchange(s.client.hello(), "hello_1"))
    assert s.client.session == 1

    s.request(WRITE, LINK_ENABLE, 0x5, note="write_link_enable")
    s.step("check_link_enable 15 0 before_release")
    s.step("release 0 0 event_release")
    s.step("check_link_enable 5 0 after_release")
    s.request(READ, LINK_ENABLE, note="read_link_enable")

    # MIN_DPHI floor
    # The first write sets bits 15:11 as well, so its low half is far above 41 and
    # only a compare on MIN_DPHI alone raises it to the floor.
    floor_cases = ((0xA530_F805, 0x0030_0029, "5"),
                   (0x0031_0028, 0x0031_0029, "40"),
                   (0x0032_0029, 0x0032_0029, "41"),
                   (0xC033_F400, 0x0033_0400, "1024"),
                   (0x0010_0029, 0x0010_0029, "reset"))
    for value, stored, label in floor_cases:
        s.request(WRITE, ENGINE_SETTINGS, value, note=f"write_min_dphi_{label}")
        _, outcome = s.request(READ, ENGINE_SETTINGS, note=f"read_min_dphi_{label}")
        assert outcome.data == stored

    last, outcome = s.request(READ, BOARD_ID, note="read_board_id")
    assert outcome.data == 0x4C31_5654
    s.exchange(last, "duplicate_replayed")
    s.exchange(Request(WRITE, 1, 101, LINK_ENABLE, 0x5).encode(), "old_duplicate")

    s.request(RMW, MDIO_DATA, 0xABCD, 0xFF00, note="rmw_mdio_data")
    s.request(READ, MDIO_DATA, note="read_mdio_data")
    s.request(READ, UNMAPPED, note="read_unmapped")

    bad = Request(READ, s.client.session, regproto.next_sequence(s.client.sequence), SESSION).encode()
    s.exchange(bad, "bad_fcs", corrupt_fcs=True)
    s.request(READ, SESSION, note="read_session")

    s.step("count_events 3 0 pulses")
    s.bus.registers[EVENTS] = 3
    s.request(READ, EVENTS, note="read_events")

    s.step("count_frames_lost 1 0 lost_pulses")
    s.bus.registers[FRAMES_LOST] = 2
    s.request(READ, FRAMES_LOST, note="read_frames_lost")

    s.step("clk40_stop 0 0 stop")
    s.bus.clk40_running = False
    s.request(READ, EVENTS, note="read_events_stopped")
    s.step("clk40_start 0 0 start")
    s.bus.clk40_running = True
    s.request(READ, EVENTS, note="read_events_restarted")

    # A mac_clk reset closes the session, so the retry is refused
    pending = s.client.request(READ, BOARD_ID)
    s.step("mac_reset 0 0 reset")
    s.engine.reset()
    s.client.accept(s.exchange(pending, "stale_after_reset"))
    assert s.client.session == 0

    s.client.accept(s.exchange(s.client.hello(), "hello_2"))
    assert s.client.session == 2

    s.request(WRITE, DOMAIN_RESET, MAC_DOMAIN_BIT, note="self_reset")
    s.step("check_mac_reset 0 0 self_reset_taken")
    stale = Request(READ, 2, regproto.next_sequence(s.client.sequence), BOARD_ID).encode()
    s.exchange(stale, "stale_after_self_reset")

    s.client.sequence = regproto.next_sequence(s.client.sequence)
    s.client.accept(s.exchange(s.client.hello(), "hello_3"))
    assert s.client.session == 3
    s.request(READ, LINK_ENABLE, note="settings_kept")

    # Back-to-back local accesses
    # The RMW is sent twice in a row, so its copy reaches LK while the first is in
    # EX and must be replayed, not executed again.
    burst = s.burst([
        (WRITE, MDIO_DATA,        0x1357,      0,      "burst_write_mdio_data"),
        (READ,  MDIO_DATA,        0,           0,      "burst_read_mdio_data"),
        (WRITE, FLASH_ADDRESS,    0xA5C3_1234, 0,      "burst_write_flash_address"),
        (READ,  FLASH_ADDRESS,    0,           0,      "burst_read_flash_address"),
        (RMW,   MDIO_DATA,        0xFFFF,      0x00F0, "burst_rmw_mdio_data"),
        (None,  0,                0,           0,      "burst_rmw_repeated"),
        (READ,  MDIO_DATA,        0,           0,      "burst_read_after_rmw"),
        (WRITE, FIRMWARE_VERSION, 0x1234_5678, 0,      "burst_write_firmware_version"),
        (READ,  FIRMWARE_VERSION, 0,           0,      "burst_read_firmware_version"),
        (READ,  SPY_LINK,         0,           0,      "burst_read_spy_link"),
        (READ,  SESSION,          0,           0,      "burst_read_session"),
        (READ,  BOARD_ID,         0,           0,      "burst_read_board_id"),
    ])
    assert [answer.data for answer in burst[:7]] == [0x1357, 0x1357, 0xA5C3_1234, 0x00C3_1234,
                                                      0x1357, 0x1357, 0x13F7]
    assert [answer.status for answer in burst[7:10]] == [regproto.BUS_ERROR, regproto.OK,
                                                         regproto.BUS_ERROR]

    # Output spy
    rng = random.Random(5)
    frames = [s.add_spy_frame(random_frame(rng)) for _ in range(5)]

    s.spy_frame(frames[0], "spy_before_arm")
    s.request(WRITE, SPY_CONTROL, SPY_ARM, note="spy_arm")
    _, outcome = s.request(READ, SPY_CONTROL, note="spy_control_armed")
    assert outcome.data == SPY_ARM
    _, outcome = s.request(READ, SPY_OUTPUT, note="spy_output_armed")
    assert outcome.status == regproto.BUS_ERROR
    s.spy_frame(frames[1], "spy_captured")
    _, outcome = s.request(READ, SPY_CONTROL, note="spy_control_done")
    assert outcome.data == SPY_DONE
    s.spy_frame(frames[2], "spy_after_done")
    captured = s.read_spy_output("spy_output")
    assert captured == split_words(s.spy_frame_words(frames[1]))

    # Frame 3 starts ten byte times before the end of the arm request, so it is
    # already running when the arm arrives and frame 4 is the one captured.
    s.step(f"spy_during {frames[3]} 10 spy_arm_mid_frame")
    s.request(WRITE, SPY_CONTROL, SPY_ARM, note="spy_arm_mid_frame")
    s.bus.spy_frame(s.spy_frame_words(frames[3]), started_before_arm=True)
    _, outcome = s.request(READ, SPY_OUTPUT + 8, note="spy_output_rearmed")
    assert outcome.status == regproto.BUS_ERROR
    s.spy_frame(frames[4], "spy_next_whole_frame")
    _, outcome = s.request(READ, SPY_CONTROL, note="spy_control_done_again")
    assert outcome.data == SPY_DONE
    captured = s.read_spy_output("spy_output_again")
    assert captured == split_words(s.spy_frame_words(frames[4]))

    # phy_rx_clk reset in mid-frame
    # The ARP request follows the reset write at the least frame gap. The bench fails
    # unless the reset asserts while that request is on the wire and after the stack
    # has taken at least CUT_TAKEN of its bytes. Only the cut request may be lost.
    s.client.accept(s.exchange(s.client.hello(), "hello_4"))
    assert s.client.session == 4
    payload = s.client.request(WRITE, DOMAIN_RESET, PHY_RX_BIT)
    s.send(request_frame(payload), "phy_rx_reset")
    answer = s.engine.receive((CLIENT_IP, CLIENT_PORT), payload)
    s.engine.transmitted()
    assert s.client.accept(answer).status == regproto.OK
    s.step(f"rx_reset_during {CUT_TAKEN} 0 arp_cut")
    s.send(arp_request(), "arp_cut")
    s.expect_frame(answer_frame(answer), "phy_rx_reset")
    s.step("quiet 2500 0 arp_cut")
    s.send(arp_request(), "arp_after_rx_reset")
    s.expect_frame(arp_reply(), "arp_after_rx_reset")
    s.step("quiet 2500 0 arp_after_rx_reset")
    _, outcome = s.request(READ, SESSION, note="session_after_rx_reset")
    assert outcome.data == 4
    return s


def write_hex(path: Path, values, source: str, digits=2):
    lines = [f"// Generated by scripts/gen_mgmt_cases.py ({source})"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/mgmt")
    args = parser.parse_args()

    scenario = build()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_hex(out / "rx.hex", scenario.rx, "frames driven into RGMII receive")
    write_hex(out / "expect.hex", scenario.expect, "frames expected from RGMII transmit")
    write_hex(out / "spy.hex", scenario.spy_words, "output frame words driven on clk120", 12)
    (out / "steps.txt").write_text("\n".join(scenario.steps) + "\nend 0 0 done\n")


if __name__ == "__main__":
    main()
