# Base database digest

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import multiprocessing
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

FORMAT = 1
STARTED = time.time()
ROLES = ("chip", "partition")
KIT = "ihp-sg13g2"
KIT_LAYERS = "libs.tech/klayout/tech/sg13g2.lyp"
TOOLS = {
    "openroad": ("openroad", "-version"),
    "yosys": ("yosys", "-V"),
    "klayout": ("klayout", "-v"),
}
TABLE_HASHES = ("instances", "ports", "connections", "wires", "grid")
LISTED = 20

# The GDS layout is read once and shared with the workers by fork
LAYOUT = {}


def report(message):
    print(f"base_digest: {message} ({time.time() - STARTED:.0f} s)", flush=True)


def fail(message):
    print(f"base_digest: FAIL ({message})", flush=True)
    sys.exit(1)


def sha(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def short_hash(lines):
    return sha(lines)[:20]


def table_path(digest_path, role):
    stem = digest_path[:-5] if digest_path.endswith(".json") else digest_path
    return f"{stem}.{role}.json.gz"


# ---------------------------------------------------------------- database, under openroad -python

def read_database(path, table, role):
    import odb

    if not os.path.isfile(path):
        fail(f"{role} database {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{role} database {path} holds no design")
    die = block.getDieArea()
    report(f"{role}: read {path}, block {block.getName()}")

    # Instances by name
    instances = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        instances[inst.getName()] = [inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus()]
    report(f"{role}: {len(instances)} instances")

    # Ports with their pin shapes
    ports = {}
    for bterm in block.getBTerms():
        lines = [bterm.getIoType(), bterm.getSigType()]
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                lines.append(json.dumps([bpin.getPlacementStatus(), box.getTechLayer().getName(),
                                         box.xMin(), box.yMin(), box.xMax(), box.yMax()]))
        ports[bterm.getName()] = short_hash(lines[:2] + sorted(lines[2:]))

    # Decode each net's wire into shapes, so that neither object ids nor path order count
    nets = {}
    grid = {}
    decoder = odb.dbWireDecoder()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        connections = sorted([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
                             + [f"PIN {bterm.getName()}" for bterm in net.getBTerms()])
        record = {"type": net.getSigType(), "connections": connections, "wire": None, "shapes": 0, "length": 0}
        wire = net.getWire()
        if wire is not None:
            lines = []
            length = 0
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(wire_path):
                if wire_path.rule is not None:
                    lines.append(f"rule {wire_path.rule.getName()}")
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        via = box.getTechVia() or box.getVia()
                        lines.append(json.dumps(["via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]))
                    else:
                        lines.append(json.dumps([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                                                 box.yMax()]))
                        length += max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
            lines += patches(wire, decoder)
            if lines:
                lines.sort()
                record.update(wire=short_hash(lines), shapes=len(lines), length=length)
        nets[net.getName()] = record

        # Special wires, the grid, apart from the routing
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    boxes.append(json.dumps([swire.getWireType(), box.getWireShapeType(), "via", via.getName(), x, y]))
                else:
                    boxes.append(json.dumps([swire.getWireType(), box.getWireShapeType(), box.getTechLayer().getName(),
                                             box.xMin(), box.yMin(), box.xMax(), box.yMax()]))
        if boxes:
            grid[net.getName()] = {"hash": short_hash(sorted(boxes)), "boxes": len(boxes)}
    report(f"{role}: {len(nets)} nets, {sum(1 for record in nets.values() if record['wire'])} routed, "
           f"{len(grid)} with special wires")

    # Write the table
    content = {"format": FORMAT, "role": role, "block": block.getName(),
               "dbu": block.getDbUnitsPerMicron(), "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
               "instances": instances, "ports": ports, "nets": nets, "grid": grid}
    with gzip.open(table, "wt") as handle:
        json.dump(content, handle, sort_keys=True)
    report(f"{role}: wrote {table}")


def patches(wire, decoder):
    """Patches (RECT in DEF) of a wire, which the path iterator leaves out."""
    import odb

    # Find each patch's layer and the point it hangs from
    found = []
    point = None
    decoder.begin(wire)
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif operation == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()
        elif operation == odb.dbWireDecoder.RECT:
            found.append((decoder.getLayer().getName(), point))
    if not found:
        return []

    # Read the offsets from the raw wire data
    # The decoder's getRect takes output arguments, which the Python binding cannot return. In the encoding a patch
    # is opcode 14 (WOP_RECT, under the mask 0x1F) followed by three operands, the four offsets in order.
    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    if len(offsets) != len(found):
        fail(f"net {wire.getNet().getName()}: {len(found)} patches decoded but {len(offsets)} in the raw wire data")
    return [json.dumps(["patch", layer, x + left, y + bottom, x + right, y + top])
            for (layer, (x, y, *_)), (left, bottom, right, top) in zip(found, offsets)]


def table_hashes(table):
    """Section hashes of a table: write puts them in the digest, and compare checks a table against them."""
    nets = table["nets"]
    return {
        "instances": sha(json.dumps([name] + table["instances"][name]) for name in sorted(table["instances"])),
        "ports": sha(json.dumps([name, table["ports"][name]]) for name in sorted(table["ports"])),
        "connections": sha(json.dumps([name, nets[name]["type"], nets[name]["connections"]]) for name in sorted(nets)),
        "wires": sha(json.dumps([name, nets[name]["wire"]]) for name in sorted(nets) if nets[name]["wire"]),
        "grid": sha(json.dumps([name, table["grid"][name]["hash"]]) for name in sorted(table["grid"])),
    }


def database_section(path, table_file):
    with gzip.open(table_file, "rt") as handle:
        table = json.load(handle)
    nets = table["nets"].values()
    return {
        "database": path,
        "block": table["block"],
        "die": table["die"],
        "counts": {
            "instances": len(table["instances"]),
            "ports": len(table["ports"]),
            "nets": len(table["nets"]),
            "routed_nets": sum(1 for net in nets if net["wire"]),
            "wire_shapes": sum(net["shapes"] for net in nets),
            "special_nets": len(table["grid"]),
            "grid_boxes": sum(net["boxes"] for net in table["grid"].values()),
        },
        "hashes": table_hashes(table),
        "table": os.path.basename(table_file),
    }


def run_database(openroad, role, path, table, timeout):
    command = [openroad, "-python", "-no_splash", "-threads", "1", "-exit", os.path.abspath(__file__),
               "database", "--role", role, "--database", path, "--table", table]
    if os.path.exists(table):
        os.remove(table)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    lines = [line for line in result.stdout.splitlines() if line.startswith("base_digest:")]
    if result.returncode != 0 or not os.path.isfile(table):
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise RuntimeError(f"{role} database: openroad exited with {result.returncode}\n{tail}")
    return lines


# ---------------------------------------------------------------- GDS, by layer

def kit_layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} are missing")
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[f"{source.group(1)}/{source.group(2)}"] = entry.findtext("name").strip()
    if not names:
        fail(f"{path} names no layer")
    return names


def layer_weights(layout):
    """Flat shape count of each layer, for sharing the layers among the workers."""
    placed = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            placed[child] = placed.get(child, 0) + count * inst.size()
    weights = {}
    for layer in layout.layer_indexes():
        weights[layer] = sum(layout.cell(index).shapes(layer).size() * count for index, count in placed.items())
    return weights


def hash_layer(layer):
    import klayout.db as db

    layout = LAYOUT["layout"]
    top = layout.top_cell()
    info = layout.get_info(layer)
    started = time.time()

    # Flatten and merge the polygons, then hash them in sorted order
    region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    polygons = sorted(str(polygon) for polygon in region.each())
    area = region.area()
    row = {"name": "", "polygons": len(polygons), "area": area, "area_um2": round(area * layout.dbu * layout.dbu, 6),
           "hash": sha(polygons)}
    del polygons

    # Hash the labels with their positions
    texts = db.Texts(top.begin_shapes_rec(layer))
    labels = sorted(json.dumps([text.string, text.trans.disp.x, text.trans.disp.y]) for text in texts.each())
    row.update(labels=len(labels), labels_hash=sha(labels))
    return f"{info.layer}/{info.datatype}", row, time.time() - started


# ---------------------------------------------------------------- tools and kit

def tool_versions(commands):
    versions = {}
    for name, command in commands.items():
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{name} version: {' '.join(command)} did not run: {error}")
        text = result.stdout.strip()
        if result.returncode != 0 or not text:
            fail(f"{name} version: {' '.join(command)} exited with {result.returncode} and printed {text!r}")
        versions[name] = text.splitlines()[-1].strip()
    return versions


def git_commit(folder):
    """Commit of a checkout's HEAD, read from its .git without git itself."""
    git = os.path.join(folder, ".git")
    if os.path.isfile(git):
        with open(git) as handle:
            line = handle.read().strip()
        if not line.startswith("gitdir:"):
            return None
        git = os.path.join(folder, line.split(":", 1)[1].strip())
    head = os.path.join(git, "HEAD")
    if not os.path.isfile(head):
        return None
    with open(head) as handle:
        value = handle.read().strip()
    if not value.startswith("ref:"):
        return value if re.fullmatch(r"[0-9a-f]{40}", value) else None
    ref = value.split(":", 1)[1].strip()
    if os.path.isfile(os.path.join(git, ref)):
        with open(os.path.join(git, ref)) as handle:
            return handle.read().strip()
    packed = os.path.join(git, "packed-refs")
    if os.path.isfile(packed):
        with open(packed) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2 and parts[1] == ref:
                    return parts[0]
    return None


def tree_content(folder):
    hasher = hashlib.sha256()
    files = 0
    for root, folders, names in os.walk(folder):
        folders[:] = sorted(name for name in folders if name != ".git")
        for name in sorted(names):
            path = os.path.join(root, name)
            hasher.update(os.path.relpath(path, folder).encode() + b"\0")
            if os.path.islink(path):
                hasher.update(b"link\0" + os.readlink(path).encode() + b"\0")
            elif os.path.isfile(path):
                with open(path, "rb") as handle:
                    hasher.update(hashlib.sha256(handle.read()).digest())
            files += 1
    return hasher.hexdigest(), files


def kit_identity(pdk_root, flow_home):
    """The kit's commit where a record of it exists, else the content of its files."""
    if not pdk_root or not os.path.isdir(os.path.join(pdk_root, KIT)):
        fail(f"the kit {KIT} is not in PDK_ROOT ({pdk_root or 'not set'})")
    kit = os.path.join(pdk_root, KIT)
    searched = []

    # Look for a commit record in the kit and in PDK_ROOT
    # versions.txt in the kit lists the tools it was tested with, not the kit's own version, and a sibling kit's
    # .config/nodeinfo.json (sky130A) holds that kit's commits, so neither is taken.
    record = None
    for folder in (kit, pdk_root):
        searched.append(os.path.join(folder, ".git"))
        commit = git_commit(folder)
        if commit:
            record = {"identity": "commit", "value": commit, "source": os.path.join(folder, ".git")}
            break
    if record is None:
        resolved = os.path.realpath(kit)
        searched.append(f"{kit} as a link into a versions folder")
        match = re.search(r"/([0-9a-f]{40})(/|$)", resolved)
        if match:
            record = {"identity": "commit", "value": match.group(1), "source": f"{kit} -> {resolved}"}
    if record is None:
        for name in (".config/nodeinfo.json", "SOURCES", "VERSION", "version", ".version"):
            path = os.path.join(kit, name)
            searched.append(path)
            if not os.path.isfile(path):
                continue
            with open(path) as handle:
                text = handle.read()
            match = re.search(r"\b[0-9a-f]{40}\b", text)
            first = next((line.strip() for line in text.splitlines() if line.strip()), "")
            if match:
                record = {"identity": "commit", "value": match.group(0), "source": path}
                break
            if first and not name.endswith(".json"):
                record = {"identity": "version", "value": first, "source": path}
                break

    # Fall back on the content of the kit's files, and say so
    if record is None:
        value, files = tree_content(kit)
        if files == 0:
            fail(f"the kit {kit} holds no file")
        record = {"identity": "content", "value": value,
                  "source": f"sha256 of {files} files under {kit}; no commit record in {', '.join(searched)}"}
    report(f"kit: {record['identity']} {record['value'][:12]} ({record['source']})")

    # Identify the flow platform, which gives the IO cells' and bond pads' GDS, by its content as well
    platform = os.path.join(flow_home or "", "platforms", KIT)
    if not flow_home or not os.path.isdir(platform):
        fail(f"the flow platform {KIT} is not in FLOW_HOME ({flow_home or 'not set'})")
    commit = git_commit(flow_home) or git_commit(os.path.dirname(flow_home))
    if commit:
        platform_record = {"identity": "commit", "value": commit, "source": f"{flow_home} checkout"}
    else:
        value, files = tree_content(platform)
        platform_record = {"identity": "content", "value": value, "source": f"sha256 of {files} files under {platform}"}
    report(f"platform: {platform_record['identity']} {platform_record['value'][:12]} ({platform_record['source']})")
    return record, platform_record


# ---------------------------------------------------------------- write

def write(arguments):
    import klayout
    import klayout.db as db

    out = arguments.out
    for role, path in (("chip", arguments.chip), ("partition", arguments.partition), ("GDS", arguments.gds)):
        if not os.path.isfile(path):
            fail(f"{role} {path} is missing")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)

    # Tools and kit
    commands = {name: (getattr(arguments, name),) + command[1:] for name, command in TOOLS.items()}
    tools = tool_versions(commands)
    tools["klayout_python"] = klayout.__version__
    kit, platform = kit_identity(os.environ.get("PDK_ROOT"), os.environ.get("FLOW_HOME"))
    tools["kit"] = kit
    tools["platform"] = platform
    report("tools: " + ", ".join(f"{name} {tools[name]}" for name in list(TOOLS) + ["klayout_python"]))

    # Read the GDS once, before the workers fork
    names = kit_layer_names(os.path.join(os.environ["PDK_ROOT"], KIT, KIT_LAYERS))
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, expected one")
    LAYOUT["layout"] = layout
    weights = layer_weights(layout)
    if not weights:
        fail(f"{arguments.gds} has no layer")
    report(f"read {arguments.gds}, top cell {tops[0].name}, {layout.cells()} cells, {len(weights)} layers")

    # Hash both databases and every layer in worker processes, the longest first
    tables = {role: table_path(out, role) for role in ROLES}
    paths = {"chip": arguments.chip, "partition": arguments.partition}
    layers = {}
    pool = concurrent.futures.ProcessPoolExecutor(arguments.jobs, mp_context=multiprocessing.get_context("fork"))
    try:
        jobs = {pool.submit(run_database, arguments.openroad, role, paths[role], tables[role], arguments.timeout): role
                for role in ROLES}
        for layer in sorted(weights, key=weights.get, reverse=True):
            jobs[pool.submit(hash_layer, layer)] = layer
        for done in concurrent.futures.as_completed(jobs, timeout=arguments.timeout):
            result = done.result()
            if jobs[done] in ROLES:
                for line in result:
                    print(line, flush=True)
                report(f"{jobs[done]} database hashed")
                continue
            key, row, seconds = result
            row["name"] = names.get(key, "-")
            layers[key] = row
            report(f"layer {row['name']} {key}: {row['polygons']} polygons, {row['labels']} labels in {seconds:.0f} s "
                   f"({len(layers)} of {len(weights)})")
    except Exception as error:
        # End the workers first, since the pool waits for a hung one at exit
        for process in list(pool._processes.values()):
            process.kill()
        pool.shutdown(wait=False, cancel_futures=True)
        name = "time-out" if isinstance(error, TimeoutError) else type(error).__name__
        fail(f"a worker stopped: {name}: {error}")
    pool.shutdown()

    # Assemble the digest
    digest = {
        "format": FORMAT,
        "tools": tools,
        "chip": database_section(arguments.chip, tables["chip"]),
        "partition": database_section(arguments.partition, tables["partition"]),
        "gds": {"file": arguments.gds, "top": tops[0].name, "dbu": layout.dbu,
                "layers": {key: layers[key] for key in sorted(layers, key=lambda key: tuple(map(int, key.split("/"))))}},
    }
    with open(out, "w") as handle:
        json.dump(digest, handle, indent=1, sort_keys=False)
        handle.write("\n")
    for role in ROLES:
        counts = digest[role]["counts"]
        report(f"{role}: {counts['instances']} instances, {counts['nets']} nets ({counts['routed_nets']} routed), "
               f"{counts['grid_boxes']} grid shapes")
    report(f"wrote {out} with the tables {', '.join(tables.values())}")


# ---------------------------------------------------------------- compare

def load_digest(path, role):
    if not os.path.isfile(path):
        fail(f"{role} digest {path} is missing")
    try:
        with open(path) as handle:
            digest = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{role} digest {path} cannot be read: {error}")
    if digest.get("format") != FORMAT:
        fail(f"{role} digest {path} has format {digest.get('format')}, expected {FORMAT}")
    for section in ("tools",) + ROLES + ("gds",):
        if not isinstance(digest.get(section), dict):
            fail(f"{role} digest {path} has no section {section}")
    return digest


def field(digest, path, section, name):
    value = digest[section].get(name)
    if value is None:
        fail(f"{path} has no field {name} in section {section}")
    return value


def load_table(path, section):
    if not os.path.isfile(path):
        return None, f"its table {path} is not there"
    with gzip.open(path, "rt") as handle:
        table = json.load(handle)
    if table_hashes(table) != section["hashes"]:
        return None, f"its table {path} does not match it"
    return table, None


def describe_instance(before, after, dbu):
    changes = []
    if before[0] != after[0]:
        changes.append(f"master {before[0]} -> {after[0]}")
    else:
        changes.append(before[0])
    if before[1:3] != after[1:3]:
        changes.append(f"location ({before[1]}, {before[2]}) -> ({after[1]}, {after[2]}), moved by "
                       f"({(after[1] - before[1]) / dbu:.3f}, {(after[2] - before[2]) / dbu:.3f}) um")
    if before[3] != after[3]:
        changes.append(f"orientation {before[3]} -> {after[3]}")
    if before[4] != after[4]:
        changes.append(f"status {before[4]} -> {after[4]}")
    return ", ".join(changes)


def describe_net(before, after, dbu):
    changes = []
    if before["connections"] != after["connections"] or before["type"] != after["type"]:
        removed = sorted(set(before["connections"]) - set(after["connections"]))
        added = sorted(set(after["connections"]) - set(before["connections"]))
        changes.append("connections " + "; ".join(part for part in (
            f"without {' '.join(removed)}" if removed else "", f"with {' '.join(added)}" if added else "",
            f"type {before['type']} -> {after['type']}" if before["type"] != after["type"] else "") if part))
    if before["wire"] != after["wire"]:
        changes.append(f"wire {before['shapes']} -> {after['shapes']} shapes, "
                       f"{before['length'] / dbu:.2f} -> {after['length'] / dbu:.2f} um")
    return ", ".join(changes)


def listing(kind, reference, fresh, describe):
    """Names that differ between two name tables, the first LISTED of them with what differs."""
    only_reference = sorted(set(reference) - set(fresh))
    only_fresh = sorted(set(fresh) - set(reference))
    changed = sorted(name for name in set(reference) & set(fresh) if reference[name] != fresh[name])
    lines = []
    total = len(only_reference) + len(only_fresh) + len(changed)
    if total == 0:
        return lines
    lines.append(f"  {kind} that differ: {total} ({len(changed)} changed, {len(only_reference)} only in the reference, "
                 f"{len(only_fresh)} only in the fresh database)")
    shown = 0
    for name in changed:
        if shown == LISTED:
            break
        lines.append(f"    {name}: {describe(reference[name], fresh[name])}")
        shown += 1
    for name in only_reference:
        if shown == LISTED:
            break
        lines.append(f"    {name}: only in the reference")
        shown += 1
    for name in only_fresh:
        if shown == LISTED:
            break
        lines.append(f"    {name}: only in the fresh database")
        shown += 1
    if total > shown:
        lines.append(f"    ... {total - shown} more")
    return lines


def compare_database(role, reference, fresh, reference_tables, fresh_tables):
    lines = []
    for name in ("counts", "hashes", "block", "die"):
        for digest, path in ((reference, "reference"), (fresh, "fresh")):
            if digest.get(name) is None:
                fail(f"the {path} {role} section has no field {name}")
    if reference["hashes"].keys() != set(TABLE_HASHES) or fresh["hashes"].keys() != set(TABLE_HASHES):
        fail(f"the {role} sections do not both hold the hashes {', '.join(TABLE_HASHES)}")

    # Compare the block, the counts and the hashes
    for name in ("block", "die"):
        if reference[name] != fresh[name]:
            lines.append(f"  {name}: {reference[name]} in the reference, {fresh[name]} fresh")
    for name in sorted(set(reference["counts"]) | set(fresh["counts"])):
        before, after = reference["counts"].get(name), fresh["counts"].get(name)
        if before is None or after is None:
            fail(f"the {role} counts lack {name} in one digest")
        if before != after:
            lines.append(f"  {name.replace('_', ' ')}: {before} -> {after}")
    differing = [name for name in TABLE_HASHES if reference["hashes"][name] != fresh["hashes"][name]]
    if not differing and not lines:
        return lines
    lines.append(f"  hashes that differ: {', '.join(differing) or 'none'}")

    # Name what differs from both tables
    tables = {}
    for side, section, path in (("reference", reference, reference_tables), ("fresh", fresh, fresh_tables)):
        tables[side], problem = load_table(path, section)
        if problem:
            lines.append(f"  the {side} digest's names cannot be listed: {problem}")
    if tables["reference"] is None or tables["fresh"] is None:
        return lines
    before, after = tables["reference"], tables["fresh"]
    dbu = after["dbu"]
    if "instances" in differing:
        lines += listing("instances", before["instances"], after["instances"],
                         lambda old, new: describe_instance(old, new, dbu))
    if "ports" in differing:
        lines += listing("ports", before["ports"], after["ports"], lambda old, new: "pins differ")
    if "connections" in differing or "wires" in differing:
        lines += listing("nets", before["nets"], after["nets"], lambda old, new: describe_net(old, new, dbu))
    if "grid" in differing:
        lines += listing("special nets", before["grid"], after["grid"],
                         lambda old, new: f"grid {old['boxes']} -> {new['boxes']} shapes")
    return lines


def compare_gds(reference, fresh):
    lines = []
    for name in ("top", "dbu", "layers"):
        if reference.get(name) is None or fresh.get(name) is None:
            fail(f"a gds section has no field {name}")
    if reference["top"] != fresh["top"] or reference["dbu"] != fresh["dbu"]:
        lines.append(f"  top cell {reference['top']} ({reference['dbu']} um) -> {fresh['top']} ({fresh['dbu']} um)")
    dbu = reference["dbu"]
    keys = sorted(set(reference["layers"]) | set(fresh["layers"]), key=lambda key: tuple(map(int, key.split("/"))))
    changed = []
    for key in keys:
        before, after = reference["layers"].get(key), fresh["layers"].get(key)
        if before is None or after is None:
            side = "reference" if before is None else "fresh GDS"
            changed.append(f"    {(before or after)['name']} {key}: not in the {side}")
            continue
        for name in ("name", "polygons", "area", "hash", "labels", "labels_hash"):
            if name not in before or name not in after:
                fail(f"layer {key} has no field {name} in one digest")
        if before["hash"] == after["hash"] and before["labels_hash"] == after["labels_hash"]:
            continue
        detail = (f"    {before['name']} {key}: polygons {before['polygons']} -> {after['polygons']}, "
                  f"area {before['area'] * dbu * dbu:.3f} -> {after['area'] * dbu * dbu:.3f} um2")
        if before["labels_hash"] != after["labels_hash"]:
            detail += f", labels {before['labels']} -> {after['labels']} (differ)"
        changed.append(detail)
    if changed:
        lines.append(f"  {len(changed)} of {len(keys)} layers differ")
        lines += changed
    return lines


def compare(arguments):
    reference = load_digest(arguments.reference, "reference")
    fresh = load_digest(arguments.fresh, "fresh")
    report(f"comparing {arguments.fresh} with {arguments.reference}")

    # Versions first: a different tool or kit makes the rest meaningless
    names = list(TOOLS) + ["klayout_python", "kit", "platform"]
    versions = []
    for name in names:
        before = field(reference, arguments.reference, "tools", name)
        after = field(fresh, arguments.fresh, "tools", name)
        # Compare a kit by its identity alone, since its source names this machine's folders
        if isinstance(before, dict) or isinstance(after, dict):
            for record, path in ((before, arguments.reference), (after, arguments.fresh)):
                if not isinstance(record, dict) or not record.get("identity") or not record.get("value"):
                    fail(f"{path} has no identity and value for {name}")
            if (before["identity"], before["value"]) == (after["identity"], after["value"]):
                continue
            before = f"{before['identity']} {before['value']} ({before.get('source')})"
            after = f"{after['identity']} {after['value']} ({after.get('source')})"
        elif before == after:
            continue
        versions.append(f"  {name}: {before} in the reference, {after} here")
    if versions:
        print("\n".join(["tools differ:"] + versions), flush=True)
        fail(f"{len(versions)} tool or kit versions differ from the reference; the databases were not compared")
    report("tools and kit: same")

    # Each database, then the GDS
    reference_stem = arguments.reference_tables or arguments.reference
    differences = []
    for role in ROLES:
        lines = compare_database(role, reference[role], fresh[role], table_path(reference_stem, role),
                                 table_path(arguments.fresh, role))
        print(f"{role} database ({fresh[role]['database']}): {'differs' if lines else 'same'}", flush=True)
        if lines:
            print("\n".join(lines), flush=True)
            differences.append(role)
    lines = compare_gds(reference["gds"], fresh["gds"])
    print(f"gds ({fresh['gds'].get('file')}): {'differs' if lines else 'same'}", flush=True)
    if lines:
        print("\n".join(lines), flush=True)
        differences.append("gds")

    if differences:
        fail(f"the base differs from {arguments.reference} in {', '.join(differences)}")
    print(f"base_digest: PASS (tools, kit, both databases and {len(fresh['gds']['layers'])} GDS layers as in "
          f"{arguments.reference})", flush=True)


# ---------------------------------------------------------------- command line

def main():
    parser = argparse.ArgumentParser(description="digest of the base databases and GDS, and its comparison")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="write the digest and its name tables")
    command.add_argument("--chip", required=True, help="the chip's final database")
    command.add_argument("--partition", required=True, help="the partition's final database")
    command.add_argument("--gds", required=True, help="the chip's GDS")
    command.add_argument("--out", required=True, help="the digest; the tables go beside it")
    command.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    command.add_argument("--timeout", type=int, default=1800, help="seconds for the whole digest")
    command.add_argument("--openroad", default="openroad")
    command.add_argument("--yosys", default="yosys")
    command.add_argument("--klayout", default="klayout")

    command = commands.add_parser("compare", help="compare a fresh digest with a reference")
    command.add_argument("reference")
    command.add_argument("fresh")
    command.add_argument("--reference-tables", help="the reference's tables, if not beside it (their digest's path)")

    command = commands.add_parser("database", help="hash one database (under openroad -python)")
    command.add_argument("--role", choices=ROLES, required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--table", required=True)

    arguments = parser.parse_args()
    if arguments.command == "write":
        if not 1 <= arguments.jobs <= 4:
            fail(f"--jobs {arguments.jobs}: one to four workers")
        write(arguments)
    elif arguments.command == "compare":
        compare(arguments)
    else:
        read_database(arguments.database, arguments.table, arguments.role)


if __name__ == "__main__":
    main()
