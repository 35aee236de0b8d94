#!/usr/bin/env python3
# Drop listed nets from a SPEF

import os
import sys


class SpefError(Exception):
    pass


def plain(name):
    # Compare names without escapes, since OpenDB and the SPEF writers escape different characters
    return name.replace(b"\\", b"")


def copy_nets(source, output, dropping):
    name_map = {}
    in_name_map = False
    seen_name_map = False
    current = None
    skipping = False
    kept = 0
    dropped = 0

    # Check the header
    first = source.readline()
    if not first.startswith(b"*SPEF"):
        raise SpefError("the file does not begin with *SPEF")
    output.write(first)

    for number, line in enumerate(source, start=2):

        # Skip a dropped net up to its end
        if skipping:
            if line.startswith(b"*END") and line.strip() == b"*END":
                skipping = False
                current = None
            elif line.startswith(b"*D_NET") or line.startswith(b"*R_NET"):
                raise SpefError(f"line {number}: a net begins before the *END of {current.decode()}")
            continue

        # Copy every line that is not a keyword
        if not line.startswith(b"*"):
            output.write(line)
            continue
        keyword = line.split(None, 1)[0]

        # Collect the name map
        if in_name_map and keyword[1:].isdigit():
            fields = line.split()
            if len(fields) != 2:
                raise SpefError(f"line {number}: bad name map entry")
            name_map[fields[0]] = plain(fields[1])
        elif keyword == b"*NAME_MAP":
            in_name_map = True
            seen_name_map = True

        # Start a net, and drop it when listed
        elif keyword == b"*D_NET":
            in_name_map = False
            if current is not None:
                raise SpefError(f"line {number}: a net begins before the *END of {current.decode()}")
            if not seen_name_map:
                raise SpefError(f"line {number}: a net comes before any *NAME_MAP")
            fields = line.split()
            if len(fields) < 3:
                raise SpefError(f"line {number}: bad *D_NET line")
            if fields[1].startswith(b"*"):
                if fields[1] not in name_map:
                    raise SpefError(f"line {number}: {fields[1].decode()} is not in the name map")
                current = name_map[fields[1]]
            else:
                current = plain(fields[1])
            if current in dropping:
                dropped += 1
                skipping = True
                continue
            kept += 1
        elif keyword == b"*R_NET":
            raise SpefError(f"line {number}: reduced nets are not handled")

        # End a kept net
        elif keyword == b"*END":
            if current is None:
                raise SpefError(f"line {number}: *END outside a net")
            current = None
        else:
            in_name_map = False
        output.write(line)

    # Check that the file ended cleanly
    if current is not None:
        raise SpefError(f"the file ends inside net {current.decode()}")
    if not seen_name_map:
        raise SpefError("the file has no *NAME_MAP")
    if kept + dropped == 0:
        raise SpefError("the file has no nets")
    return kept, dropped


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_nets.py INPUT.spef NETS.txt OUTPUT.spef")
    source_path, names_path, output_path = sys.argv[1:]

    # Read the names to drop
    with open(names_path, "rb") as names_file:
        dropping = {plain(line.strip()) for line in names_file if line.strip()}

    # Write the copy under a temporary name, and remove it on any failure
    temporary = output_path + ".part"
    try:
        with open(source_path, "rb") as source, open(temporary, "wb") as output:
            kept, dropped = copy_nets(source, output, dropping)
        os.replace(temporary, output_path)
    except SpefError as error:
        sys.exit(f"spef_nets: {source_path}: {error}")
    finally:
        if os.path.exists(temporary):
            os.remove(temporary)
    print(f"spef_nets: kept {kept} nets, dropped {dropped} of the {len(dropping)} listed")


if __name__ == "__main__":
    main()
