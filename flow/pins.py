"""Pin placement on one die edge"""

import re

import odb


def port_key(bterm):
    """Split a port name into its bus name and bit index."""
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", bterm.getName())
    return match.group(1), int(match.group(2) or 0)


def group_ports(block, groups):
    """Return the ports of each group of bus names, in the order the names are listed."""
    ordered = []
    for group in groups:
        members = [bterm for bterm in block.getBTerms() if port_key(bterm)[0] in group]
        members.sort(key=lambda bterm: (group.index(port_key(bterm)[0]), port_key(bterm)[1]))
        ordered.append(members)
    return ordered


def place_edge(block, layer, edge, ordered, span, pin_length, gap_slots=4, max_tracks=3):
    """Place groups of ports along one edge, on tracks of layer within span (low, high in dbu).

    Pins stand every max_tracks tracks where the span allows, with gap_slots empty slots between
    groups, and the whole row is centred in the span. Returns the pin pitch in tracks.
    """
    die = block.getDieArea()
    grid = block.findTrackGrid(layer)
    if edge in ("north", "south"):
        offset, _, pitch = grid.getGridPatternX(0)
    else:
        offset, _, pitch = grid.getGridPatternY(0)
    slots = sum(len(members) for members in ordered) + gap_slots * (len(ordered) - 1)
    first_track = -(-(span[0] - offset) // pitch)
    last_track = (span[1] - offset) // pitch
    tracks_per_slot = min(max_tracks, (last_track - first_track) // slots)
    if tracks_per_slot < 2:
        raise ValueError(f"{slots} pin slots do not fit on the {edge} edge")
    track = first_track + ((last_track - first_track) - slots * tracks_per_slot) // 2
    half_width = layer.getWidth() // 2
    for members in ordered:
        for bterm in members:
            centre = offset + track * pitch
            pin = odb.dbBPin_create(bterm)
            if edge == "north":
                box = (centre - half_width, die.yMax() - pin_length, centre + half_width, die.yMax())
            elif edge == "south":
                box = (centre - half_width, die.yMin(), centre + half_width, die.yMin() + pin_length)
            elif edge == "west":
                box = (die.xMin(), centre - half_width, die.xMin() + pin_length, centre + half_width)
            else:
                box = (die.xMax() - pin_length, centre - half_width, die.xMax(), centre + half_width)
            odb.dbBox_create(pin, layer, *box)
            pin.setPlacementStatus("PLACED")
            track += tracks_per_slot
        track += gap_slots * tracks_per_slot
    return tracks_per_slot
