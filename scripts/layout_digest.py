#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_digest.py
# Digests of a final DEF and of a GDS's layers
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys

import klayout.db as kdb


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_layer_digests(path):
    """One digest for each layer and datatype over every cell's shapes, and
    one for the cell tree. The GDS writer stamps the date into the library
    and each cell, so the file's own bytes differ at every write."""
    layout = kdb.Layout()
    layout.read(path)
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        digest = hashlib.sha256()
        for cell in cells:
            shapes = [str(shape) for shape in cell.shapes(index).each()]
            if not shapes:
                continue
            digest.update(cell.name.encode())
            for text in sorted(shapes):
                digest.update(text.encode())
                digest.update(b"\n")
        digests[f"{info.layer}/{info.datatype}"] = digest.hexdigest()
    tree = hashlib.sha256()
    for cell in cells:
        placed = sorted(f"{layout.cell(child.cell_index).name} {child.trans} {child.a} {child.b} {child.na} {child.nb}"
                        for child in cell.each_inst())
        tree.update(cell.name.encode())
        for text in placed:
            tree.update(text.encode())
            tree.update(b"\n")
    digests["cells"] = tree.hexdigest()
    return digests


def summary(layers):
    digest = hashlib.sha256()
    for name in sorted(layers):
        digest.update(f"{name} {layers[name]}\n".encode())
    return digest.hexdigest()


def measure(args):
    layers = gds_layer_digests(args.gds)
    return {"def": def_digest(args.def_file), "gds_layers": summary(layers)}, layers


def read_digests(path, rev):
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"layout_digest: {path}:{number}: unread line")
            if fields[0] == rev:
                found[fields[1]] = fields[2]
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the digests of a final layout.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--rev", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digests", help="digest file to check against")
    parser.add_argument("--layers", help="file for the digest of each GDS layer")
    args = parser.parse_args()

    measured, layers = measure(args)
    if args.layers:
        with open(args.layers, "w") as target:
            for name in sorted(layers):
                target.write(f"{name} {layers[name]}\n")

    if args.action == "write":
        for kind in ("def", "gds_layers"):
            print(f"{args.rev}\t{kind}\t{measured[kind]}")
        return

    if not args.digests:
        raise SystemExit("layout_digest: check needs --digests")
    recorded = read_digests(args.digests, args.rev)
    failed = False
    for kind in ("def", "gds_layers"):
        if kind not in recorded:
            print(f"layout_digest: {args.rev} has no {kind} digest in {args.digests}")
            failed = True
        elif recorded[kind] != measured[kind]:
            print(f"layout_digest: {args.rev} {kind} differs from the released layout: "
                  f"{measured[kind]} against {recorded[kind]}")
            failed = True
        else:
            print(f"layout_digest: {args.rev} {kind} equals the released layout ({measured[kind][:16]})")
    if failed:
        print("layout_digest: the base is not the released layout, so the change stops here")
        sys.exit(1)


if __name__ == "__main__":
    main()
