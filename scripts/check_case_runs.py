#!/usr/bin/env python3
"""Case run checks"""

import argparse
import re
import sys
from pathlib import Path

LOAD, STORE, DOT, AXPY, XPAY = 1, 2, 3, 4, 5
TILE_LENGTH = 4096
FRAME_ELEMENTS = 64
LATENCY_LIMIT = 48
RAW_BEATS = 10

# Stages of a one-beat STORE on an idle unit, from its handshake
STORE_READ_STAGE = 7
STORE_VALID_STAGE = 11

PASS, FAIL, UNJUDGED = 0, 1, 2

PROBE_COMMAND = re.compile(r"^PROBE command (\d+) ([0-9a-f]{16})$")
PROBE_READ = re.compile(r"^PROBE read (\d+)$")
PROBE_RETURN = re.compile(r"^PROBE return (\d+) ([01]) ([0-9a-f]{16})$")
TABLE = re.compile(r"^DOT (\d+): command (\d+), length (\d+), (raw|FP64), legal ([01]), accepted (-?\d+), "
                   r"bound (-?\d+), first beat (-?\d+), measured ([01])$")
TABLE_START = re.compile(r"^DOT \d+:")
STORE_PROBE = re.compile(r"^\[[^\]]*\] (.+): STORE accepted in cycle (\d+), st_valid high in cycle (\d+), "
                         r"latency (\d+) cycles$")


class Unjudged(Exception):
    """The check cannot reach a verdict from its inputs."""


class Command:
    def __init__(self, word):
        self.word = word
        self.opcode = word >> 60
        self.dst = word >> 58 & 3
        self.src = word >> 56 & 3
        self.keep = bool(word >> 55 & 1)
        self.raw = bool(word >> 54 & 1)
        self.length = word >> 32 & 0x1FFF
        self.legal = (LOAD <= self.opcode <= XPAY and self.length <= TILE_LENGTH
                      and (self.opcode == DOT or not (self.keep or self.raw)))
        self.cycle = None
        self.reads = []
        self.first_beat = None
        self.last_beat = None

    @property
    def is_dot(self):
        return self.opcode == DOT

    @property
    def form(self):
        return "raw" if self.raw else "FP64"

    def describe(self):
        if self.is_dot:
            return "DOT %s%s of %d" % ("" if self.legal else "illegal ", self.form, self.length)
        names = {LOAD: "LOAD", STORE: "STORE", AXPY: "AXPY", XPAY: "XPAY"}
        return "%s%s of %d" % ("" if self.legal else "illegal ", names.get(self.opcode, "opcode %d" % self.opcode),
                               self.length)

    def read_count(self):
        """Reads of lane bank 0 of slice 0, or None where no count is known."""
        frames = -(-self.length // FRAME_ELEMENTS)
        if not self.legal or self.length == 0:
            return 0
        if self.opcode == LOAD:
            # A LOAD that ends inside a word reads that word back for its merge
            return 0 if self.length % FRAME_ELEMENTS == 0 else 1
        if self.opcode == STORE:
            return frames
        if self.opcode == DOT:
            return 2 * frames
        return None


class Run:
    """One bench run: the case's commands, the probe's records and the testbench's DOT table."""

    def __init__(self, case_base, log_path, label):
        self.label = label
        self.case_name = Path(case_base).name
        self.log_path = Path(log_path)
        self.case_words = read_case(case_base)
        self.parse_log()
        self.locate_case()
        self.place_reads()
        self.place_returns()

    def say(self, text):
        print("%s: %s" % (self.label, text))
        sys.stdout.flush()

    def parse_log(self):
        if not self.log_path.is_file():
            raise Unjudged("no log at %s" % self.log_path)
        self.commands = []
        self.read_cycles = []
        self.returns = []
        self.table = []
        self.store_probes = []
        verdicts = 0
        for number, line in enumerate(self.log_path.read_text(errors="replace").splitlines(), 1):
            if line.startswith("PROBE "):
                for pattern, action in ((PROBE_COMMAND, self.take_command), (PROBE_READ, self.take_read),
                                        (PROBE_RETURN, self.take_return)):
                    match = pattern.match(line)
                    if match:
                        action(match)
                        break
                else:
                    raise Unjudged("%s line %d is not a probe record: %s" % (self.log_path, number, line))
            elif TABLE_START.match(line):
                match = TABLE.match(line)
                if not match:
                    raise Unjudged("%s line %d is not a DOT table line: %s" % (self.log_path, number, line))
                self.table.append(tuple(match.groups()))
            elif STORE_PROBE.match(line):
                match = STORE_PROBE.match(line)
                self.store_probes.append((match.group(1), int(match.group(2)), int(match.group(3)),
                                          int(match.group(4))))
            elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                verdicts += 1
        if verdicts != 1:
            raise Unjudged("%s holds %d verdict lines of the testbench, so the run did not end" %
                           (self.log_path, verdicts))
        if not self.commands:
            raise Unjudged("%s holds no probe record of a command, so the probe was not in the bench" %
                           self.log_path)
        self.read_cycles.sort()

    def take_command(self, match):
        command = Command(int(match.group(2), 16))
        command.cycle = int(match.group(1))
        self.commands.append(command)

    def take_read(self, match):
        self.read_cycles.append(int(match.group(1)))

    def take_return(self, match):
        self.returns.append((int(match.group(1)), match.group(2) == "1"))

    def locate_case(self):
        """Find the case's commands among every command that the probe saw."""
        words = [command.word for command in self.commands]
        size = len(self.case_words)
        starts = [start for start in range(len(words) - size + 1) if words[start:start + size] == self.case_words]
        if len(starts) != 1:
            raise Unjudged("the %d commands of case %s stand %d times among the %d commands of %s" %
                           (size, self.case_name, len(starts), len(words), self.log_path))
        self.case_commands = self.commands[starts[0]:starts[0] + size]

    def place_reads(self):
        """Give every command its reads in command order, and fail on a read left over or missing."""
        position = 0
        for index, command in enumerate(self.commands):
            count = command.read_count()
            if count is None:
                raise Unjudged("no read count is known for command %d (%016x, %s)" %
                               (index, command.word, command.describe()))
            command.reads = self.read_cycles[position:position + count]
            position += count
            if len(command.reads) != count:
                raise Unjudged("command %d (%s, accepted in cycle %d) reads %d words, the probe recorded %d" %
                               (index, command.describe(), command.cycle, count, len(command.reads)))
            if command.reads and command.reads[0] < command.cycle + STORE_READ_STAGE:
                raise Unjudged("the read in cycle %d, counted to command %d (%s, accepted in cycle %d), comes "
                               "before that command could read" %
                               (command.reads[0], index, command.describe(), command.cycle))
        if position != len(self.read_cycles):
            raise Unjudged("%d reads from cycle %d on are counted to no command (%d commands, %d reads)" %
                           (len(self.read_cycles) - position, self.read_cycles[position], len(self.commands),
                            len(self.read_cycles)))

    def place_returns(self):
        """Give every DOT the cycle in which its first beat is valid, in DOT order."""
        dots = [command for command in self.commands if command.is_dot]
        starts = []
        ends = []
        sent = 0
        waiting = False
        for cycle, ready in self.returns:
            if not waiting:
                starts.append(cycle)
                waiting = True
            if ready:
                ends.append(cycle)
                sent += 1
                waiting = False
        beats = sum(RAW_BEATS if dot.raw else 1 for dot in dots)
        if sent != beats or waiting:
            raise Unjudged("the %d DOTs return %d beats, the probe recorded %d sent%s" %
                           (len(dots), beats, sent, " and one still waiting" if waiting else ""))
        beat = 0
        for dot in dots:
            dot.first_beat = starts[beat]
            beat += RAW_BEATS if dot.raw else 1
            dot.last_beat = ends[beat - 1]

    def compare_table(self):
        """Hold the probe's cycles against the testbench's DOT table, which counts cycles the same way."""
        for number, command_index, length, form, legal, accepted, bound, first, measured in self.table:
            index = int(command_index)
            if index >= len(self.commands) or self.commands[index] not in self.case_commands \
                    or not self.commands[index].is_dot:
                raise Unjudged("DOT %s of the table names command %s, which is not a DOT of the case" %
                               (number, command_index))
            command = self.commands[index]
            if int(first) < 0:
                raise Unjudged("DOT %s of the table returned no beat" % number)
            if (int(length), form, legal == "1") != (command.length, command.form, command.legal):
                raise Unjudged("DOT %s of the table is a %s DOT of %s elements, command %d is a %s" %
                               (number, form, length, index, command.describe()))
            if int(accepted) != command.cycle or int(first) != command.first_beat:
                raise Unjudged("DOT %s: the table gives accepted %s and first beat %s, the probe %d and %d" %
                               (number, accepted, first, command.cycle, command.first_beat))
        dots = sum(1 for command in self.case_commands if command.is_dot)
        if len(self.table) != dots:
            raise Unjudged("the DOT table holds %d lines for the %d DOTs of case %s" %
                           (len(self.table), dots, self.case_name))

    def table_rows(self):
        if not self.table:
            raise Unjudged("%s holds no DOT table, so the run lacks +dot_table or its test prints none" %
                           self.log_path)
        self.compare_table()
        return self.table

    def calibrate(self):
        """Hold each one-beat STORE on an idle unit against the stage table of the STORE, and list the misses."""
        if not self.store_probes:
            raise Unjudged("%s holds no one-beat STORE on an idle unit to calibrate the probe" % self.log_path)
        misses = []
        for what, accepted, valid, latency in self.store_probes:
            found = [command for command in self.commands if command.cycle == accepted]
            if len(found) != 1 or found[0].opcode != STORE or not 1 <= found[0].length <= 16:
                raise Unjudged("%s: the probe recorded no one-beat STORE accepted in cycle %d" % (what, accepted))
            store = found[0]
            self.say("calibration, %s: accepted in cycle %d, read in cycle %s, st_valid in cycle %d" %
                     (what, accepted, ", ".join(str(cycle) for cycle in store.reads) or "none", valid))
            if valid != accepted + STORE_VALID_STAGE or latency != STORE_VALID_STAGE:
                raise Unjudged("%s: st_valid is expected in cycle %d, so the unit was not idle" %
                               (what, accepted + STORE_VALID_STAGE))
            if store.reads != [accepted + STORE_READ_STAGE]:
                misses.append("%s: the read is expected in cycle %d, %d after the handshake" %
                              (what, accepted + STORE_READ_STAGE, STORE_READ_STAGE))
        return misses

    def latencies(self):
        """First beat less last read of every legal DOT of the case that reads."""
        rows = []
        for index, command in enumerate(self.case_commands):
            if command.is_dot and command.legal and command.length > 0:
                rows.append((index, command, command.first_beat - command.reads[-1]))
        return rows


class CalibrationRun(Run):
    """A run whose case is not known, used only for its one-beat STOREs."""

    def __init__(self, log_path, label):
        self.label = label
        self.log_path = Path(log_path)
        self.case_name = self.log_path.stem
        self.parse_log()
        self.place_reads()


def read_case(case_base):
    words = []
    summary = []
    for suffix, values in (("cmd", words), ("sum", summary)):
        path = Path("%s.%s.hex" % (case_base, suffix))
        if not path.is_file():
            raise Unjudged("no case file %s" % path)
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("//"):
                try:
                    values.append(int(line, 16))
                except ValueError:
                    raise Unjudged("%s holds a line that is not hexadecimal: %s" % (path, line))
    if len(summary) < 8 or summary[0] > len(words) or summary[0] == 0:
        raise Unjudged("%s.sum.hex does not give the count of the %d commands" % (case_base, len(words)))
    return words[:summary[0]]


def dot_runs(commands):
    """Runs of consecutive DOTs, as lists of command indices."""
    runs = []
    for index, command in enumerate(commands):
        if not command.is_dot:
            continue
        if runs and runs[-1][-1] == index - 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    return runs


def check_calibration(run):
    """The probe's reads against the STORE stage table, every read counted, and the true latency."""
    misses = run.calibrate()
    rows = run.table_rows()
    status = PASS
    for miss in misses:
        run.say(miss)
        status = FAIL
    for index, command, latency in run.latencies():
        if latency > LATENCY_LIMIT:
            run.say("DOT of command %d (%s): last read in cycle %d, first beat in cycle %d, %d cycles, above %d" %
                    (index, command.describe(), command.reads[-1], command.first_beat, latency, LATENCY_LIMIT))
            status = FAIL
    for number, command_index, _, _, _, _, bound, first, measured in rows:
        command = run.commands[int(command_index)]
        if measured != "1":
            continue
        run.say("DOT %s (%s): last read in cycle %d, testbench bound %s, first beat %s, latency %d, bounded by %d" %
                (number, command.describe(), command.reads[-1], bound, first, command.first_beat - command.reads[-1],
                 int(first) - int(bound)))
        if command.reads[-1] < int(bound):
            run.say("DOT %s reads its last element before the earliest cycle that the latency recipe allows" % number)
            status = FAIL
    return status, "%d reads of %d commands counted, %d of %d one-beat STOREs read as the stage table gives" % (
        len(run.read_cycles), len(run.commands), len(run.store_probes) - len(misses), len(run.store_probes))


def check_latency(run, calibration):
    """True latency of every legal DOT that reads, from its last read to its first beat."""
    misses = calibration.calibrate()
    if misses:
        raise Unjudged("the probe is not calibrated, %s" % misses[0])
    if run.table:
        run.compare_table()
    rows = run.latencies()
    if not rows:
        raise Unjudged("case %s holds no legal DOT that reads" % run.case_name)
    status = PASS
    for index, command, latency in rows:
        previous = run.case_commands[index - 1] if index > 0 else None
        behind_illegal = previous is not None and previous.is_dot and not previous.legal
        if latency > LATENCY_LIMIT or behind_illegal:
            run.say("DOT of command %d (%s%s): last read in cycle %d, first beat in cycle %d, latency %d" %
                    (index, command.describe(), ", behind illegal DOTs" if behind_illegal else "",
                     command.reads[-1], command.first_beat, latency))
        if latency > LATENCY_LIMIT:
            status = FAIL
    worst = max(rows, key=lambda row: row[2])
    return status, "worst latency %d cycles at command %d (%s) over %d DOTs, limit %d" % (
        worst[2], worst[0], worst[1].describe(), len(rows), LATENCY_LIMIT)


def check_long_gaps(run, form):
    """The gap of a long DOT behind several short DOTs of its form equals its gap behind one."""
    run.table_rows()

    # Key every run by its form, the leading length and the last length
    gaps = {}
    for indices in dot_runs(run.case_commands):
        commands = [run.case_commands[index] for index in indices]
        leading, last = commands[:-1], commands[-1]
        shapes = {(command.length, command.raw, command.legal) for command in leading}
        if not leading or len(shapes) != 1 or last.raw != leading[0].raw or not last.legal:
            raise Unjudged("the run of DOTs from command %d is not a run of like DOTs and a last DOT of the same "
                           "form" % indices[0])
        if last.form != form:
            continue
        key = (last.form, leading[0].length, last.length)
        gap = last.first_beat - leading[-1].first_beat
        if len(leading) in gaps.setdefault(key, {}):
            raise Unjudged("two runs of %d DOTs of %d before %d in the %s form" % (len(leading), key[1], key[2],
                                                                                  key[0]))
        gaps[key][len(leading)] = gap

    # Compare with the run of one leading DOT
    status = PASS
    compared = 0
    for (_, leading, last), by_count in sorted(gaps.items()):
        if 1 not in by_count or len(by_count) < 2:
            raise Unjudged("the %s DOT of %d behind DOTs of %d has no run of one and of more leading DOTs" %
                           (form, last, leading))
        wrong = [count for count in by_count if by_count[count] != by_count[1]]
        run.say("%s DOT of %d behind %s DOTs of %d: first-beat gaps %s cycles%s" % (
            form, last, ", ".join(str(count) for count in sorted(by_count)), leading,
            ", ".join(str(by_count[count]) for count in sorted(by_count)),
            "" if not wrong else ", behind %s not the %d behind one" % (", ".join(map(str, sorted(wrong))),
                                                                      by_count[1])))
        if wrong:
            status = FAIL
        compared += len(by_count) - 1
    if compared == 0:
        raise Unjudged("case %s holds no run of %s DOTs" % (run.case_name, form))
    return status, "%d runs of %s DOTs compared with the run of one leading DOT" % (compared, form)


def check_illegal_gaps(run):
    """Illegal DOTs space the DOTs around them as DOTs of length 0 in their place would."""
    if run.table:
        run.compare_table()
    runs = dot_runs(run.case_commands)
    records = []
    for indices in runs:
        commands = [run.case_commands[index] for index in indices]
        words = tuple(command.word if command.legal else command.word & ~(0x1FFF << 32) for command in commands)
        gaps = tuple(later.first_beat - earlier.first_beat for earlier, later in zip(commands, commands[1:]))
        records.append((indices, commands, words, gaps))

    # Check that each run starts from a drained unit
    margins = []
    for (indices, commands, _, _), (_, before, _, _) in zip(records[1:], records):
        separator = run.case_commands[indices[0] - 1]
        last_beat = max(command.last_beat for command in before)
        if separator.is_dot or not separator.reads:
            raise Unjudged("the run of DOTs from command %d has no reading command in front of it" % indices[0])
        margin = separator.reads[-1] - last_beat
        if margin <= 0:
            raise Unjudged("the run of DOTs from command %d starts while the run before it returns: its last beat "
                           "in cycle %d, the %s's last read in cycle %d" % (indices[0], last_beat,
                                                                          separator.describe(), separator.reads[-1]))
        margins.append(margin)
    if margins:
        run.say("every run starts behind a drained unit: the run before returns its last beat %d to %d cycles before "
                "the separator's last read" % (min(margins), max(margins)))

    # Runs of the same commands give the same gaps
    status = PASS
    seen = {}
    for indices, commands, words, gaps in records:
        exact = tuple(command.word for command in commands)
        if exact in seen:
            same = seen[exact]
            run.say("the run from command %d repeats the run from command %d: gaps %s and %s" %
                    (indices[0], same[0], " ".join(map(str, gaps)), " ".join(map(str, same[1]))))
            if gaps != same[1]:
                raise Unjudged("two runs of the same commands give different gaps, so the runs do not start from one "
                               "state")
        else:
            seen[exact] = (indices[0], gaps)

    # Compare each run with illegal DOTs with its run of DOTs of length 0
    compared = 0
    for indices, commands, words, gaps in records:
        if all(command.legal for command in commands):
            continue
        references = [record for record in records if all(command.legal for command in record[1])
                      and record[2] == words]
        if not references:
            raise Unjudged("the run from command %d has no run with DOTs of length 0 in place of its illegal DOTs" %
                           indices[0])
        reference = references[0]
        illegal = [command for command in commands if not command.legal]
        text = "%s %s, %d illegal %s, %s %s: first-beat gaps %s, with DOTs of length 0 %s" % (
            commands[0].form, commands[0].length, len(illegal), illegal[0].form, commands[-1].form,
            commands[-1].length, " ".join(map(str, gaps)), " ".join(map(str, reference[3])))
        if gaps != reference[3]:
            status = FAIL
            text += ", not the same"
        run.say(text)
        compared += 1
    if compared == 0:
        raise Unjudged("case %s holds no run with an illegal DOT" % run.case_name)
    return status, "%d runs with illegal DOTs compared with their runs of DOTs of length 0" % compared


def main():
    parser = argparse.ArgumentParser(description="Check a case run of the testbench from its log.")
    parser.add_argument("check", choices=["calibration", "latency", "fp64_gaps", "raw_gaps", "illegal_gaps"])
    parser.add_argument("--case", required=True, help="case files without their suffix")
    parser.add_argument("--log", required=True)
    parser.add_argument("--calibration", help="log of a run with a one-beat STORE on an idle unit")
    parser.add_argument("--label", default="check-cases")
    arguments = parser.parse_args()
    name = "%s of %s" % (arguments.check, Path(arguments.case).name)
    print("%s: %s from %s" % (arguments.label, name, arguments.log))

    try:
        run = Run(arguments.case, arguments.log, arguments.label)
        if arguments.check == "calibration":
            status, summary = check_calibration(run)
        elif arguments.check == "latency":
            if not arguments.calibration:
                raise Unjudged("the latency check needs --calibration")
            calibration = CalibrationRun(arguments.calibration, arguments.label)
            status, summary = check_latency(run, calibration)
        elif arguments.check == "fp64_gaps":
            status, summary = check_long_gaps(run, "FP64")
        elif arguments.check == "raw_gaps":
            status, summary = check_long_gaps(run, "raw")
        else:
            status, summary = check_illegal_gaps(run)
    except Unjudged as problem:
        print("%s: %s CANNOT JUDGE %s" % (arguments.label, name, problem))
        return UNJUDGED
    print("%s: %s %s, %s" % (arguments.label, name, "PASS" if status == PASS else "FAIL", summary))
    return status


if __name__ == "__main__":
    sys.exit(main())
