"""Placed density by floorplan region"""
# Run as: openroad -python -exit flow/region_report.py DATABASE REGIONS OUTPUT

import sys

import odb

REGION_UNITS = {
    "west": ["u_host_interface", "u_register_file", "u_tap_counters", "u_capture_ring"],
    "output": ["u_descrambler", "u_block_decoder", "u_trigger_unit"],
    "decoder": ["u_key_equation", "u_chien_search", "u_decoder_control", "u_payload_packer"],
    "taps": ["u_tap_reader", "u_syndrome_unit", "g_tap"],
}
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: region_report.py DATABASE REGIONS OUTPUT")
    database, regions_file, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core_height = block.getCoreArea().dy() / units

    # Read the region spans that the floorplan wrote
    regions = []
    for line in open(regions_file).read().splitlines()[1:]:
        fields = line.split()
        regions.append((fields[0], float(fields[3]), float(fields[4])))
    if [name for name, _, _ in regions] != list(REGION_UNITS):
        sys.exit(f"region_report: FAIL {regions_file} does not list the regions {list(REGION_UNITS)}")

    def region_of(x):
        for name, start, width in regions:
            if x < start + width:
                return name
        return regions[-1][0]

    # Sum cell and macro area by the region that holds each instance's center
    cells = {name: 0.0 for name in REGION_UNITS}
    macros = {name: 0.0 for name in REGION_UNITS}
    own = {name: 0.0 for name in REGION_UNITS}
    own_inside = {name: 0.0 for name in REGION_UNITS}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        box = inst.getBBox()
        region = region_of((box.xMin() + box.xMax()) / 2 / units)
        if master.isBlock():
            macros[region] += area
            continue
        if master.getName().startswith(SKIPPED):
            continue
        cells[region] += area
        name = inst.getName().replace("\\", "")
        for home, prefixes in REGION_UNITS.items():
            if any(name.startswith(prefix + ".") or name.startswith(prefix + "[") for prefix in prefixes):
                own[home] += area
                if region == home:
                    own_inside[home] += area

    # Write the table
    lines = [f"{'region':8s} {'x_um':>8s} {'width_um':>8s} {'cells_um2':>10s} {'density':>8s} {'own_inside':>10s}"]
    for name, start, width in regions:
        density = cells[name] / (width * core_height - macros[name])
        inside = 100 * own_inside[name] / own[name] if own[name] else 0.0
        lines.append(f"{name:8s} {start:8.2f} {width:8.2f} {cells[name]:10.1f} {density:8.3f} {inside:9.1f}%")
    text = "\n".join(lines) + "\n"
    open(output, "w").write(text)
    print(text, end="")


main()
