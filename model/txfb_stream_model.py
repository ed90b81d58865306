"""Port-level model of txfb: symbol stream, configuration packets and registers."""

from txfb_model import Loop, N, TAPS, dac_samples, map_symbol
from txfb_monitor_model import BANDS, CTRL, FAILS, Monitor

BEATS = 16
FLUSH_SYMBOLS = 3

ID_BASE = 0x54460001

# response flags, shared with tb/txfb_tb.sv
OPTIONAL = 0x01
ID_VALUE = 0x02
FIGURE_CYCLES = 0x04
NONZERO = 0x08
AT_MOST = 0x10
MONITOR = 0x20
NOTCH_FLAG = 0x40

# cycles of every symbol at three lanes, step 1 to step 5
SYMBOL_CYCLES = 1065

WRITABLE = {0x01: 0x00000001, 0x02: 0x00007FFF, 0x03: 0x00007F7F}
RESET_VALUES = {0x01: 0x00000001, 0x02: 0x00007FFF, 0x03: 0x00007F00}


class ModelError(Exception):
    pass


class Txfb:
    """Processes the beats of the symbol stream in arrival order.

    Configuration packets wait for the loop and the flush in the block, so
    every packet takes effect between the symbols around it in the stream,
    also at a symbol boundary within a burst.
    """

    def __init__(self):
        self.monitor = Monitor()
        self.pages = [[None] * N, [None] * N]
        self.taps = [None] * TAPS
        self.loop = Loop()
        self.samples = []
        self.responses = []
        self.flush_clipped = False
        self.core_reset()

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        self.page = 0
        self.stream_errors = 0
        self.config_errors = 0
        self.symbol_count = 0
        self.monitor.reset()
        self.loop.reset()
        self.raw = []
        self.packet = None
        self.in_burst = False

    # symbol loop

    def _run(self, x, mask):
        if None in self.taps:
            raise ModelError("burst with undefined coefficients")
        clip = self.registers[0x02] & 0x7FFF
        out, trace = self.loop.run_symbol(x, self.taps, mask, clip)
        for value in dac_samples(out):
            self.monitor.sample(value, len(self.samples))
            self.samples.append(value & 0xFFF)
        self.symbol_count = (self.symbol_count + 1) & 0xFFFFFFFF
        return trace

    def _symbol(self):
        entries = self.pages[self.page]
        if None in entries:
            raise ModelError("burst with an undefined tone-map page")
        indices = [0] * N
        for beat, data in enumerate(self.raw):
            for nibble in range(8):
                indices[8 * beat + nibble] = (data >> (4 * nibble)) & 0xF
        values, notch = map_symbol(indices, entries)
        loaded = 8 * len(self.raw)
        x = [values[k] if k < loaded else 0 for k in range(N)]
        band = self.registers[0x03]
        low = band & 0x7F
        high = (band >> 8) & 0x7F
        corr_en = self.registers[0x01] & 1
        mask = [1 if (notch[k] or k < low or k > high or not corr_en) else 0 for k in range(N)]
        self.raw = []
        self._run(x, mask)

    def _end_burst(self):
        if self.raw:
            self.stream_errors = min(0xFFFF, self.stream_errors + 1)
            self._symbol()
        clip = self.registers[0x02] & 0x7FFF
        self.flush_clipped = False
        for _ in range(FLUSH_SYMBOLS):
            trace = self._run([0] * N, [1] * N)
            if any(abs(value) > clip for value in trace["blocks"]):
                self.flush_clipped = True
        if any(any(tail) for tail in self.loop.tails):
            raise ModelError("tails not zero after the flush")
        self.monitor.burst_end()
        self.in_burst = False

    # configuration

    def _error(self):
        self.config_errors = min(0xFFFF, self.config_errors + 1)

    def _register_read(self, address):
        if address == 0x00:
            return ID_BASE
        if address in self.registers:
            return self.registers[address]
        if address == 0x04:
            return (self.page or 0) << 1
        if address == 0x05:
            return self.stream_errors
        if address == 0x06:
            return self.config_errors
        if address == 0x07:
            # the cases read it only once the loop has gone idle
            return SYMBOL_CYCLES if self.symbol_count != 0 else 0
        if address == 0x08:
            return self.symbol_count
        value = self.monitor.read(address)
        return 0 if value is None else value

    def _respond(self, target, address, optional=False):
        flags = OPTIONAL if optional else 0
        if target == 0:
            value = self._register_read(address)
            mask = 0xFFFFFFFF
            if address == 0x00:
                flags |= ID_VALUE
            if CTRL <= address < FAILS + BANDS:
                flags |= MONITOR
        elif target == 1 and address < N:
            value = self.pages[1 - self.page][address]
            mask = 0xFFFF
        elif target == 2 and address < TAPS:
            value = self.taps[address] & 0xFFFF
            mask = 0xFFFF
        else:
            value = 0
            mask = 0
        self.responses.append([flags, mask, value])

    def _limit(self, target):
        return {0: 0x10000, 1: N, 2: TAPS}.get(target, 0)

    def _header(self, data, last):
        operation = (data >> 28) & 0xF
        target = (data >> 24) & 0xF
        address = data & 0xFFFF
        valid = ((operation in (1, 2) and target in (0, 1, 2)) or (operation == 3 and target == 1))
        if valid and operation in (1, 2) and address >= self._limit(target):
            valid = False
        packet = {"operation": operation, "target": target, "address": address,
                  "valid": valid, "beats": 0}
        if not valid:
            self._error()
            if operation == 2:
                self._respond(target, address, optional=True)
        elif operation == 2:
            if last:
                self._respond(target, address)
            else:
                # extra beats after a read: whether the read is still served is open
                self._respond(target, address, optional=True)
                self._error()
                packet["valid"] = False
        elif operation == 3:
            if last:
                self.page ^= 1
            else:
                self._error()
                packet["valid"] = False
                packet["page_unknown"] = True
        self.packet = None if last else packet

    def _write(self, data):
        packet = self.packet
        address = packet["address"] + packet["beats"]
        packet["beats"] += 1
        if not packet["valid"]:
            return
        target = packet["target"]
        if address >= self._limit(target):
            self._error()
            packet["valid"] = False
            return
        if target == 0:
            if address in WRITABLE:
                self.registers[address] = data & WRITABLE[address]
            elif not self.monitor.write(address, data):
                self._error()
        elif target == 1:
            self.pages[1 - self.page][address] = data & 0xFFFF
        else:
            value = data & 0xFFFF
            self.taps[address] = value - 0x10000 if value & 0x8000 else value

    # stream

    def beat(self, data, user=0, last=0):
        data &= 0xFFFFFFFF
        if self.packet is not None:
            if not user:
                raise ModelError("data beat inside a configuration packet")
            if self.packet["operation"] == 1:
                self._write(data)
            if last:
                if self.packet.get("page_unknown"):
                    self.page = None
                self.packet = None
            return
        if user:
            if self.raw:
                self._end_burst()
            self._header(data, last)
            return
        self.in_burst = True
        self.raw.append(data)
        if len(self.raw) == BEATS:
            self._symbol()
        if last:
            self._end_burst()
