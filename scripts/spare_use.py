"""Spare cells of a layout held against the committed list of used spares."""

import re

from spare_logic import LogicError, read_spares, spare_kind

SPARE_PREFIX = "spare_"
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
SUPPLY_PINS = {"VDD", "VSS"}
LISTED_KIND = re.compile(r"\((\w+)\)\s*$")


class SpareError(Exception):
    pass


class SpareUse:
    """Used and free spares of one layout, and every way the list disagrees with it.

    A spare counts as wired into the logic when one of its pins is on a net
    that no tie cell drives. Unused spares have their inputs on ties and
    their outputs open, so a wired spare that the list leaves out, or a
    listed spare that is not wired, is an error.
    """

    def __init__(self, spares, tie_nets, list_path=None):
        self.master = {name: master for name, (master, _) in spares.items()}
        self.function = {}
        self.register = {}
        self.errors = []
        self.list_path = list_path

        if list_path:
            try:
                _, rows = read_spares(list_path)
            except (OSError, LogicError) as error:
                raise SpareError(f"used-spare list: {error}")
            for row in rows:
                instance = row["instance"]
                self.function[instance] = row["function"]
                self.register[instance] = row["register"]
                kind = spare_kind(instance)
                listed = LISTED_KIND.search(row["function"])
                if kind is None:
                    self.errors.append(f"{instance} is listed as used but is not named like a spare")
                elif instance not in spares:
                    self.errors.append(f"{instance} is listed as used but the layout has no such spare")
                elif listed is None or listed.group(1) != kind:
                    self.errors.append(f"{instance} is a {kind} spare, listed as '{row['function']}'")

        self.wired = set()
        for name, (_, pins) in spares.items():
            for pin, net in pins.items():
                if pin not in SUPPLY_PINS and net is not None and net not in tie_nets:
                    self.wired.add(name)
                    break
        self.used = {name for name in self.function if name in spares}
        self.free = set(spares) - self.used

        for name in sorted(self.used - self.wired):
            self.errors.append(f"{name} is listed as used ({self.function[name]}) but is not wired into the logic")
        for name in sorted(self.wired - self.used):
            self.errors.append(f"{name} is wired into the logic but not in the used-spare list")

    def describe(self, name):
        return f"{self.function[name]} for {self.register[name]}"

    def source(self):
        return self.list_path or "no used-spare list, so every spare must be free"

    def by_master(self):
        """{master: (free, used)} over every spare of the layout."""
        counts = {}
        for name, master in self.master.items():
            free, used = counts.get(master, (0, 0))
            counts[master] = (free, used + 1) if name in self.used else (free + 1, used)
        return counts


def is_spare(name):
    return name.startswith(SPARE_PREFIX)
