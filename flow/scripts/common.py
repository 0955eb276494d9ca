"""Shared set-up for the OpenDB scripts"""

import os
import sys

import odb
from openroad import Design, Tech


def env_list(name):
    return os.environ.get(name, "").split()


def build_path(name):
    return os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), name)


def load(db_file=None, liberty=False):
    """Read a stage database, or else the LEFs, and optionally the SS views."""
    tech = Tech()
    if not db_file:
        tech.readLef(os.environ["TECH_LEF"])
        for lef in env_list("CELL_LEFS") + env_list("MACRO_LEFS"):
            tech.readLef(lef)
    design = Design(tech)
    if liberty:
        design.evalTclString("suppress_message STA 1212")
        for lib in env_list("SS_LIBS"):
            tech.readLiberty(lib)
    if db_file:
        design.readDb(db_file)
    return tech, design


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def plain_name(obj):
    return obj.getName().replace("\\", "")


def fail(script, message):
    print("%s: ERROR %s" % (script, message))
    sys.exit(1)
