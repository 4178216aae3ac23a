# =============================================================================
# grouping.py  Runs, track table and event records
# =============================================================================

from dataclasses import dataclass

import numpy as np

MAX_RUNS    = 256
TRACK_COUNT = 64
MAX_HITS    = 255

OPEN    = 1
CONFIRM = 2
UPDATE  = 3
CLOSE   = 4

EVENT_NAMES = {OPEN: "OPEN", CONFIRM: "CONFIRM", UPDATE: "UPDATE", CLOSE: "CLOSE"}


# =============================================================================
# Records
# =============================================================================

@dataclass
class Run:
    start: int
    end: int
    signature: int
    track: int = None


@dataclass
class Track:
    start: int
    end: int
    speed: int
    signature: int
    hits: int
    category: int
    confirmed: bool

    @property
    def centroid(self):
        return (self.start + self.end) >> 1


@dataclass(frozen=True)
class Event:
    kind: int
    track: int
    category: int
    signature: int
    speed: int
    start: int
    end: int
    frame: int

    @property
    def record(self):
        return ((self.kind << 60)
                | (self.track << 54)
                | (self.category << 50)
                | (self.signature << 46)
                | ((self.speed & 0xFF) << 38)
                | (self.start << 27)
                | (self.end << 16)
                | (self.frame & 0xFFFF))

    @property
    def words(self):
        return [(self.record >> shift) & 0xFFFF for shift in (48, 32, 16, 0)]

    @classmethod
    def from_record(cls, record):
        speed = (record >> 38) & 0xFF
        return cls(kind=(record >> 60) & 0xF,
                   track=(record >> 54) & 0x3F,
                   category=(record >> 50) & 0xF,
                   signature=(record >> 46) & 0xF,
                   speed=speed - 256 if speed >= 128 else speed,
                   start=(record >> 27) & 0x7FF,
                   end=(record >> 16) & 0x7FF,
                   frame=record & 0xFFFF)

    def __str__(self):
        return (f"{EVENT_NAMES.get(self.kind, self.kind):7s} track {self.track:2d}"
                f" class {self.category:2d} signature {self.signature:x}"
                f" speed {self.speed:4d} channels {self.start}-{self.end}"
                f" frame {self.frame}")


# =============================================================================
# Run formation
# =============================================================================

def find_runs(signatures):
    """Return the kept runs and the number of runs dropped past the limit."""
    signatures = np.asarray(signatures, dtype=np.int64)
    flagged = np.concatenate(([0], (signatures != 0).astype(np.int8), [0]))
    edges = np.diff(flagged)
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1) - 1

    runs = []
    for start, end in zip(starts[:MAX_RUNS], ends[:MAX_RUNS]):
        signature = int(np.bitwise_or.reduce(signatures[start:end + 1]))
        runs.append(Run(int(start), int(end), signature))
    return runs, max(len(starts) - MAX_RUNS, 0)


# =============================================================================
# Track table
# =============================================================================

class TrackTable:

    def __init__(self):
        self.clear()

    def clear(self):
        self.tracks = [None] * TRACK_COUNT
        self.previous_runs = []

    @property
    def open_count(self):
        return sum(track is not None for track in self.tracks)

    @property
    def alarm(self):
        return any(track is not None and track.confirmed for track in self.tracks)

    def merge(self, runs, frame, confirm, classes):
        """Merge this frame's runs; return the events and the track drops."""
        events = []
        taken = set()
        opened = set()
        drops = 0

        def event(kind, index):
            track = self.tracks[index]
            events.append(Event(kind, index, track.category, track.signature,
                                track.speed, track.start, track.end, frame & 0xFFFF))

        for run in runs:
            # Inherit
            claimed = None
            for previous in self.previous_runs:
                if (previous.track is not None
                        and previous.track not in taken
                        and previous.start <= run.end
                        and previous.end >= run.start):
                    claimed = previous.track
                    break

            if claimed is not None:
                track = self.tracks[claimed]
                speed = ((run.start + run.end) >> 1) - track.centroid
                track.speed = min(max(speed, -128), 127)
                track.start = run.start
                track.end = run.end
                track.signature = run.signature
                track.hits = min(track.hits + 1, MAX_HITS)
                track.category = classes[run.signature]
                taken.add(claimed)
                run.track = claimed
                if track.confirmed:
                    event(UPDATE, claimed)
                elif track.hits >= confirm:
                    track.confirmed = True
                    event(CONFIRM, claimed)
                continue

            # Open
            free = [index for index in range(TRACK_COUNT) if self.tracks[index] is None]
            if free:
                index = free[0]
                self.tracks[index] = Track(run.start, run.end, 0, run.signature, 1,
                                           classes[run.signature], confirm <= 1)
                opened.add(index)
                run.track = index
                event(OPEN, index)
                if confirm <= 1:
                    event(CONFIRM, index)
                continue

            # Drop
            run.track = None
            drops += 1

        # Close the tracks that no run took
        for index in range(TRACK_COUNT):
            if self.tracks[index] is not None and index not in taken and index not in opened:
                event(CLOSE, index)
                self.tracks[index] = None

        self.previous_runs = runs
        return events, drops
