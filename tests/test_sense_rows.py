import json
import os
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tools"))

from lunette import circuits, image  # noqa: E402
from lunette.tile import LANES, Group, LayoutError, Tile  # noqa: E402

CASES = os.path.join(REPOSITORY, "tests", "cases")


def tile_from(path):
    with open(path) as handle:
        description = json.load(handle)
    tile = Tile(0)
    for name in description["states"]:
        tile.add_state(name)
    tile.senses = list(description["senses"])
    for group in description["groups"]:
        tile.groups.append(Group(group["kind"], group["leg"], group["current"], group["low"],
                                 group["high"], 0.1, 1.0))
    return tile


def test_sense_rows_beyond_slot_one_are_refused():
    tile = tile_from(os.path.join(CASES, "bad", "sense_outside_slot_one.json"))
    with pytest.raises(LayoutError, match="14 rows must be in slot 1"):
        tile.layout()


def test_group_word_with_a_slot_two_row_is_refused():
    with open(os.path.join(CASES, "circuits", "buck.json")) as handle:
        circuit = circuits.build(json.load(handle))
    tile = circuit.tiles[0]
    tile.layout()
    assert max(tile.row_of[name] for name in ("i_L", "v_sw", "v_sw_high")) < LANES
    image.group_fields(tile)

    # a layout that moved a sense row into slot 2 must not reach the image
    tile.row_of["v_sw_high"] = LANES
    with pytest.raises(LayoutError, match="sense row v_sw_high is row 13, not in slot 1"):
        image.group_fields(tile)


def test_more_than_four_groups_are_refused():
    tile = tile_from(os.path.join(CASES, "bad", "sense_outside_slot_one.json"))
    tile.senses = tile.senses[:-1]
    tile.layout()
    image.group_fields(tile)
    tile.groups.append(Group("diode", 0, "i_0", "low_0", "high_0", 0.1, 1.0))
    with pytest.raises(LayoutError, match="5 switch groups, at most 4"):
        image.group_fields(tile)
