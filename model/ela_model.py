# Foraker-ELA reference model

from collections import deque

PORTS = 8
ENTRIES = 512
CHANNELS = 16
INBOUND = 16
EVENTS = 80
STATES = 4
COUNTERS = 4
ACK_DELAY = 20

EVENT_ALL = (1 << EVENTS) - 1
COUNTER_WRAP = 1 << 32
TIMESTAMP_WRAP = 1 << 48

# Ring status bits
DONE = 0x0001
ADDRESS_ERROR = 0x0002
BUFFER_BUSY = 0x0004
NOT_READY = 0x0008
LA_IN_RESET = 0x0010

# Run status
IDLE = 0
RUNNING = 1
STOPPED = 2

# SEQ_CTRL commands
START = 1
STOP = 2

# Register map
MATRIX_BASE = 0x0400
SEQ_CTRL = 0x0480
SEQ_STATUS = 0x0481
LIMIT_BASE = 0x0488
COUNT_BASE = 0x0490
RULE_BASE = 0x04A0
CAPTURE_BASE = 0x0500
BUFFER_BASE = 0x8000

# Rule word fields
RULE_GOTO = 1 << 2
RULE_ARM = 1 << 3
RULE_TRIGGER = 1 << 4
RULE_STOP = 1 << 5
RULE_ALL = 1 << 6
RULE_CONDITION = 1 << 7
RULE_INCREMENT = 1 << 10
RULE_CLEAR = 1 << 11
RULE_ENABLE = 1 << 15
RULE_WORD_BITS = 0xBFFF

# Channel states
CHAN_IDLE = 0
CHAN_REQ = 1
CHAN_RELEASE = 2


def comparator_address(port, comparator, word):
    return (port * 8 + comparator) * 16 + word


def matrix_address(channel, word):
    return MATRIX_BASE + channel * 8 + word


def limit_address(counter, half):
    return LIMIT_BASE + counter * 2 + half


def count_address(counter, half):
    return COUNT_BASE + counter * 2 + half


def rule_address(state, rule, word):
    return RULE_BASE + (state * 2 + rule) * 8 + word


def capture_address(port, word):
    return CAPTURE_BASE + port * 8 + word


def buffer_address(port, entry, word):
    return BUFFER_BASE + port * 4096 + entry * 8 + word


def rule_word(next_state=0, goto=False, arm=False, trigger=False, stop=False,
              all_mode=False, condition=None, increment=None, clear=None,
              enable=True):
    """Build a rule word. condition, increment and clear name a counter."""
    word = next_state & 3
    word |= RULE_GOTO if goto else 0
    word |= RULE_ARM if arm else 0
    word |= RULE_TRIGGER if trigger else 0
    word |= RULE_STOP if stop else 0
    word |= RULE_ALL if all_mode else 0
    if condition is not None:
        word |= RULE_CONDITION | (condition << 8)
    action = None
    if increment is not None:
        word |= RULE_INCREMENT
        action = increment
    if clear is not None:
        word |= RULE_CLEAR
        if action is not None and action != clear:
            raise ValueError("a rule acts on one counter")
        action = clear
    if action is not None:
        word |= action << 12
    word |= RULE_ENABLE if enable else 0
    return word


def entry_value(data, tag, hits, timestamp):
    return (data << 64) | (tag << 56) | (hits << 48) | timestamp


class Comparator:

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = 0
        self.mask = 0
        self.tag_value = 0
        self.tag_mask = 0
        self.enable = 0
        self.invert = 0
        self.rise = 0
        self.level_prev = 0

    def snapshot(self):
        return (self.value, self.mask, self.tag_value, self.tag_mask,
                self.enable, self.invert, self.rise, self.level_prev)

    def read_word(self, word):
        if word < 4:
            return (self.value >> (16 * word)) & 0xFFFF
        if word < 8:
            return (self.mask >> (16 * (word - 4))) & 0xFFFF
        if word == 8:
            return (self.tag_mask << 8) | self.tag_value
        return (self.rise << 2) | (self.invert << 1) | self.enable

    def write_word(self, word, data):
        if word < 4:
            shift = 16 * word
            self.value = (self.value & ~(0xFFFF << shift)) | (data << shift)
        elif word < 8:
            shift = 16 * (word - 4)
            self.mask = (self.mask & ~(0xFFFF << shift)) | (data << shift)
        elif word == 8:
            self.tag_mask = data >> 8
            self.tag_value = data & 0xFF
        else:
            self.enable = data & 1
            self.invert = (data >> 1) & 1
            self.rise = (data >> 2) & 1

    def evaluate(self, valid, tag, data):
        """Return the hit for one sample and update the edge history."""
        if not valid:
            return 0
        data_match = ((data ^ self.value) & self.mask) == 0
        tag_match = ((tag ^ self.tag_value) & self.tag_mask) == 0
        raw = data_match and tag_match
        level = int(not raw) if self.invert else int(raw)
        if self.rise:
            hit = level and not self.level_prev
        else:
            hit = level
        self.level_prev = level
        return int(bool(self.enable and hit))


class OutboundChannel:

    def __init__(self):
        self.mode = "auto"
        self.reset()

    def reset(self):
        self.mask = 0
        self.state = CHAN_IDLE
        self.req = 0
        self.pending = 0
        self.ack_meta = 0
        self.ack_sync = 0
        self.history = deque([0] * (ACK_DELAY + 1), maxlen=ACK_DELAY + 1)

    def snapshot(self):
        return (self.mask, self.state, self.req, self.pending, self.ack_meta,
                self.ack_sync, tuple(self.history), self.mode)

    def idle(self):
        return (self.state == CHAN_IDLE and not self.req and not self.pending
                and not self.ack_meta and not self.ack_sync
                and not any(self.history))

    def ack_pin(self):
        # The partner answers each request edge ACK_DELAY cycles after it.
        if self.mode == "auto":
            return self.history[0]
        return 0

    def clock(self, fire):
        """Advance one edge; return 1 when the request rises."""
        ack = self.ack_pin()
        rose = 0
        if self.state == CHAN_IDLE:
            if not self.ack_sync and (fire or self.pending):
                self.req = 1
                self.state = CHAN_REQ
                self.pending = 0
                rose = 1
            elif fire:
                self.pending = 1
        elif self.state == CHAN_REQ:
            if self.ack_sync:
                self.req = 0
                self.state = CHAN_RELEASE
            if fire:
                self.pending = 1
        else:
            # Leave release straight into a new request when one is waiting
            if not self.ack_sync and (fire or self.pending):
                self.req = 1
                self.state = CHAN_REQ
                self.pending = 0
                rose = 1
            elif not self.ack_sync:
                self.state = CHAN_IDLE
            elif fire:
                self.pending = 1
        self.ack_sync = self.ack_meta
        self.ack_meta = ack
        self.history.append(self.req)
        return rose


class InboundChannel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.req_pin = 0
        self.req_meta = 0
        self.req_sync = 0
        self.req_prev = 0
        self.pulse = 0
        self.ack = 0

    def snapshot(self):
        return (self.req_pin, self.req_meta, self.req_sync, self.req_prev,
                self.pulse, self.ack)

    def idle(self):
        return not any(self.snapshot())

    def clock(self):
        self.pulse = int(self.req_sync and not self.req_prev)
        self.req_prev = self.req_sync
        self.ack = self.req_sync
        self.req_sync = self.req_meta
        self.req_meta = self.req_pin

        # Drop the request once the acknowledge is seen, as the bench does
        if self.req_pin and self.ack:
            self.req_pin = 0


class Capture:

    def __init__(self):
        self.memory = [None] * ENTRIES
        self.reset()

    def reset(self):
        self.enable = 1
        self.clear()

    def clear(self):
        self.wr_ptr = 0
        self.wrapped = 0
        self.trigger_index = 0
        self.trigger_valid = 0
        self.trigger_overwritten = 0
        self.trigger_entry_written = 0

    def snapshot(self):
        return (self.enable, self.wr_ptr, self.wrapped, self.trigger_index,
                self.trigger_valid, self.trigger_overwritten,
                self.trigger_entry_written)

    def status_word(self, word):
        if word == 0:
            return self.wr_ptr
        if word == 1:
            return self.trigger_index
        if word == 2:
            return ((self.trigger_entry_written << 3)
                    | (self.trigger_overwritten << 2) | (self.trigger_valid << 1)
                    | self.wrapped)
        return self.enable

    def clock(self, write, trigger, sample):
        valid, tag, data, hits, timestamp = sample
        if trigger:
            self.trigger_index = self.wr_ptr
            self.trigger_valid = 1
            self.trigger_overwritten = 0
            self.trigger_entry_written = 0
        if not (write and valid and self.enable):
            return

        # Track the trigger entry across wraps
        if self.trigger_valid and self.wr_ptr == self.trigger_index:
            if self.trigger_entry_written:
                self.trigger_overwritten = 1
            self.trigger_entry_written = 1

        self.memory[self.wr_ptr] = entry_value(data, tag, hits, timestamp)
        self.wr_ptr = (self.wr_ptr + 1) % ENTRIES
        if self.wr_ptr == 0:
            self.wrapped = 1


class Sequencer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.masks = [[0, 0] for _ in range(STATES)]
        self.words = [[0, 0] for _ in range(STATES)]
        self.limits = [0] * COUNTERS
        self.run = IDLE
        self.state = 0
        self.armed = 0
        self.triggered = 0
        self.counts = [0] * COUNTERS
        self.flags = [0] * COUNTERS
        self.command = None

    def snapshot(self):
        return (tuple(map(tuple, self.masks)), tuple(map(tuple, self.words)),
                tuple(self.limits), self.run, self.state, self.armed,
                self.triggered, tuple(self.counts), tuple(self.flags),
                self.command)

    def status_word(self):
        return ((self.triggered << 5) | (self.armed << 4) | (self.state << 2)
                | self.run)

    def start(self):
        self.run = RUNNING
        self.state = 0
        self.armed = 0
        self.triggered = 0
        self.counts = [0] * COUNTERS
        self.flags = [0] * COUNTERS

    def stop(self):
        self.run = STOPPED

    def rule_fires(self, events, state, rule):
        word = self.words[state][rule]
        mask = self.masks[state][rule]
        if self.run != RUNNING or not word & RULE_ENABLE:
            return False
        if word & RULE_ALL:
            term = ((events | ~mask) & EVENT_ALL) == EVENT_ALL
        else:
            term = (events & mask) != 0
        if word & RULE_CONDITION and not self.flags[(word >> 8) & 3]:
            return False
        return term

    def apply_command(self):
        """Run the command cycle. No rule fires and no sample is written."""
        command = self.command
        self.command = None
        if command == START:
            self.start()
            return

        # Flags keep following the counts through a STOP
        self.flags = [int(self.counts[i] >= self.limits[i])
                      for i in range(COUNTERS)]
        self.stop()

    def clock(self, events):
        """Evaluate one cycle of events; return (write, trigger)."""
        if self.command is not None:
            self.apply_command()
            return 0, 0
        running = self.run == RUNNING
        armed_before = self.armed
        fired = [self.rule_fires(events, self.state, r) for r in range(2)]
        words = self.words[self.state]

        # Choose the next state
        next_state = self.state
        for r in range(2):
            if fired[r] and words[r] & RULE_GOTO:
                next_state = words[r] & 3
                break

        # Collect the actions of both rules
        arm = trigger = stop = 0
        increment = [0] * COUNTERS
        clear = [0] * COUNTERS
        for r in range(2):
            if not fired[r]:
                continue
            word = words[r]
            arm |= bool(word & RULE_ARM)
            trigger |= bool(word & RULE_TRIGGER)
            stop |= bool(word & RULE_STOP)
            counter = (word >> 12) & 3
            increment[counter] |= bool(word & RULE_INCREMENT)
            clear[counter] |= bool(word & RULE_CLEAR)

        # Only the first trigger of a run counts
        first_trigger = int(trigger and not self.triggered)
        if first_trigger:
            self.triggered = 1
        if arm or trigger:
            self.armed = 1

        # Flags lag the counts by one register
        self.flags = [int(self.counts[i] >= self.limits[i])
                      for i in range(COUNTERS)]
        for i in range(COUNTERS):
            if clear[i]:
                self.counts[i] = 0
            elif increment[i]:
                self.counts[i] = (self.counts[i] + 1) % COUNTER_WRAP

        self.state = next_state
        if stop:
            self.run = STOPPED

        write = int(running and (armed_before or self.armed))
        return write, first_trigger


class ElaModel:

    def __init__(self, cmp_per_port=8):
        if not 2 <= cmp_per_port <= 8:
            raise ValueError("CMP_PER_PORT must be 2 to 8")
        self.cmp_per_port = cmp_per_port
        self.comparators = [[Comparator() for _ in range(cmp_per_port)]
                            for _ in range(PORTS)]
        self.outbound = [OutboundChannel() for _ in range(CHANNELS)]
        self.inbound = [InboundChannel() for _ in range(INBOUND)]
        self.sequencer = Sequencer()
        self.captures = [Capture() for _ in range(PORTS)]
        self.edge = 0
        self.reset()

    # Reset

    def reset(self):
        """Both resets for the minimum length. Buffer contents are kept."""
        for port in self.comparators:
            for comparator in port:
                comparator.reset()
        for channel in self.outbound:
            channel.reset()
        for channel in self.inbound:
            channel.reset()
        self.sequencer.reset()
        for capture in self.captures:
            capture.reset()
        self.timestamp = 0
        self.input_reg = [(0, 0, 0, 0)] * PORTS
        self.hit_reg = [(0, 0, 0, 0, 0)] * PORTS
        self.transport_reg = [0] * PORTS
        self.capture_delay = [[(0, 0, 0, 0, 0)] * PORTS for _ in range(2)]
        self.event_reg = 0

    def snapshot(self):
        """State that ring timing must not change (all but the timestamp)."""
        return (tuple(c.snapshot() for port in self.comparators for c in port),
                tuple(c.snapshot() for c in self.outbound),
                tuple(c.snapshot() for c in self.inbound),
                self.sequencer.snapshot(),
                tuple(c.snapshot() for c in self.captures),
                tuple(v[:3] for v in self.input_reg),
                tuple(v[:4] for v in self.hit_reg),
                tuple(self.transport_reg),
                tuple(v[:4] for stage in self.capture_delay for v in stage),
                self.event_reg)

    # Clock

    def clock(self, samples=None, inbound=()):
        """Advance one clk_la edge.

        samples maps a port to (tag, data) presented in the cycle before the
        edge; inbound lists channels whose request rises in that cycle.
        Returns the outbound channels whose request rises at this edge.
        """
        samples = samples or {}
        for channel in inbound:
            if self.inbound[channel].req_pin:
                raise ValueError("inbound channel %d still busy" % channel)
            self.inbound[channel].req_pin = 1

        # Edge 5: channels and sequencer from the event register
        rises = []
        for k, channel in enumerate(self.outbound):
            if channel.clock(int((self.event_reg & channel.mask) != 0)):
                rises.append(k)
        starting = self.sequencer.command == START
        write, trigger = self.sequencer.clock(self.event_reg)
        for p in range(PORTS):
            self.captures[p].clock(write, trigger, self.capture_delay[1][p])
            if starting:
                self.captures[p].clear()

        # Edge 4: event register
        events = 0
        for p in range(PORTS):
            events |= self.transport_reg[p] << (p * 8)
        for k, channel in enumerate(self.inbound):
            events |= channel.pulse << (64 + k)
        self.event_reg = events
        self.capture_delay[1] = self.capture_delay[0]
        self.capture_delay[0] = list(self.hit_reg)

        # Edge 3: transport register
        self.transport_reg = [v[3] for v in self.hit_reg]

        # Edge 2: comparator hits
        hit_reg = []
        for p in range(PORTS):
            valid, tag, data, timestamp = self.input_reg[p]
            hits = 0
            for c, comparator in enumerate(self.comparators[p]):
                hits |= comparator.evaluate(valid, tag, data) << c
            hit_reg.append((valid, tag, data, hits, timestamp))
        self.hit_reg = hit_reg

        # Edge 1: port input registers
        self.timestamp = (self.timestamp + 1) % TIMESTAMP_WRAP
        input_reg = []
        for p in range(PORTS):
            if p in samples:
                tag, data = samples[p]
                input_reg.append((1, tag, data, self.timestamp))
            else:
                input_reg.append((0, 0, 0, self.timestamp))
        self.input_reg = input_reg

        for channel in self.inbound:
            channel.clock()
        self.edge += 1
        return rises

    # Register access

    def decode(self, address):
        """Return (unit, index, word, writable) or None for an unmapped word."""
        if address < MATRIX_BASE:
            slot, word = divmod(address, 16)
            port, comparator = divmod(slot, 8)
            if word < 10 and comparator < self.cmp_per_port:
                return ("comparator", (port, comparator), word, True)
            return None
        if address < SEQ_CTRL:
            channel, word = divmod(address - MATRIX_BASE, 8)
            if word < 5:
                return ("matrix", channel, word, True)
            return None
        if address == SEQ_CTRL:
            return ("control", 0, 0, True)
        if address == SEQ_STATUS:
            return ("status", 0, 0, False)
        if LIMIT_BASE <= address < LIMIT_BASE + 8:
            counter, half = divmod(address - LIMIT_BASE, 2)
            return ("limit", counter, half, True)
        if COUNT_BASE <= address < COUNT_BASE + 8:
            counter, half = divmod(address - COUNT_BASE, 2)
            return ("count", counter, half, False)
        if RULE_BASE <= address < RULE_BASE + 64:
            slot, word = divmod(address - RULE_BASE, 8)
            if word < 6:
                return ("rule", divmod(slot, 2), word, True)
            return None
        if CAPTURE_BASE <= address < CAPTURE_BASE + 64:
            port, word = divmod(address - CAPTURE_BASE, 8)
            if word < 4:
                return ("capture", port, word, word == 3)
            return None
        if address >= BUFFER_BASE:
            offset = address - BUFFER_BASE
            port, rest = divmod(offset, 4096)
            entry, word = divmod(rest, 8)
            return ("buffer", (port, entry), word, False)
        return None

    def finish_command(self):
        # The hardware takes the next access in a later cycle, so a command
        # still waiting for its cycle gets an idle one first.
        if self.sequencer.command is not None:
            self.clock()

    def write(self, address, data):
        """Write one word over the ring; return the status word.

        A START or STOP is applied in the cycle that the next clock() ends.
        """
        self.finish_command()
        target = self.decode(address)
        if target is None or not target[3]:
            return DONE | ADDRESS_ERROR
        unit, index, word, _ = target
        data &= 0xFFFF
        if unit == "comparator":
            port, comparator = index
            self.comparators[port][comparator].write_word(word, data)
        elif unit == "matrix":
            channel = self.outbound[index]
            shift = 16 * word
            channel.mask = (channel.mask & ~(0xFFFF << shift)) | (data << shift)
        elif unit == "control":
            if data & START:
                self.sequencer.command = START
            elif data & STOP:
                self.sequencer.command = STOP
        elif unit == "limit":
            shift = 16 * word
            limits = self.sequencer.limits
            limits[index] = (limits[index] & ~(0xFFFF << shift)) | (data << shift)
        elif unit == "rule":
            state, rule = index
            if word < 5:
                shift = 16 * word
                mask = self.sequencer.masks[state][rule]
                self.sequencer.masks[state][rule] = (
                    (mask & ~(0xFFFF << shift)) | (data << shift))
            else:
                self.sequencer.words[state][rule] = data & RULE_WORD_BITS
        elif unit == "capture":
            self.captures[index].enable = data & 1
        return DONE

    def read(self, address):
        """Read one word over the ring; return (data, status).

        data is None for a buffer word that no write has defined.
        """
        self.finish_command()
        target = self.decode(address)
        if target is None:
            return 0, DONE | ADDRESS_ERROR
        unit, index, word, _ = target
        if unit == "comparator":
            port, comparator = index
            return self.comparators[port][comparator].read_word(word), DONE
        if unit == "matrix":
            return (self.outbound[index].mask >> (16 * word)) & 0xFFFF, DONE
        if unit == "control":
            return 0, DONE
        if unit == "status":
            return self.sequencer.status_word(), DONE
        if unit == "limit":
            return (self.sequencer.limits[index] >> (16 * word)) & 0xFFFF, DONE
        if unit == "count":
            return (self.sequencer.counts[index] >> (16 * word)) & 0xFFFF, DONE
        if unit == "rule":
            state, rule = index
            if word < 5:
                mask = self.sequencer.masks[state][rule]
                return (mask >> (16 * word)) & 0xFFFF, DONE
            return self.sequencer.words[state][rule], DONE
        if unit == "capture":
            return self.captures[index].status_word(word), DONE
        if self.sequencer.run == RUNNING:
            return 0, DONE | BUFFER_BUSY
        port, entry = index
        value = self.captures[port].memory[entry]
        if value is None:
            return None, DONE
        return (value >> (16 * word)) & 0xFFFF, DONE

    def read_entry(self, port, entry):
        """Read the eight words of an entry; return (value, status)."""
        value = 0
        status = DONE
        for word in range(8):
            data, word_status = self.read(buffer_address(port, entry, word))
            status |= word_status
            if data is None:
                value = None
            elif value is not None:
                value |= data << (16 * word)
        return value, status

    # Test partners

    def set_ack_mode(self, channel, mode):
        if mode not in ("auto", "none"):
            raise ValueError("unknown acknowledge mode %r" % mode)
        self.outbound[channel].mode = mode

    def chan_out_req(self):
        return [c.req for c in self.outbound]
