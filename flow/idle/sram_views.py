"""Liberty views and simulation models of the SRAMs in a configuration's macro list."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"module", "macromodule", "interface", "program", "package", "class", "function", "task", "if", "else",
            "end", "begin", "for", "foreach", "while", "case", "casez", "casex", "assert", "assume", "cover",
            "property", "sequence", "return", "wait", "repeat", "forever", "always", "always_ff", "always_comb",
            "always_latch", "initial", "final", "assign", "typedef", "localparam", "parameter", "unique", "priority"}


def fail(message):
    print(f"sram_views: {message}")
    sys.exit(1)


def macro_entries(path, seen=()):
    if path in seen:
        fail(f"{path} includes itself")
    if not Path(path).is_file():
        fail(f"no configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += macro_entries(name, seen + (path,))
    return entries + config.get("macro", [])


# LIBERTY
# The flow reads every macro's view from the kit's NLDM folder (KIT_LIB_DIR),
# so a macro with views of its own is refused rather than priced with the kit's.
def liberty(entry, kit):
    if "lib" in entry:
        fail(f"macro {entry['name']} names views of its own, which the flow does not read")
    return Path(kit) / f"{entry['name']}.lib"


def instantiated_macros(sources):
    types = {}
    defined = set()
    for source in sources:
        if not Path(source).is_file():
            fail(f"no such file {source}")
        text = COMMENT.sub("", Path(source).read_text())
        defined |= set(MODULE.findall(text))
        for match in INSTANCE.finditer(text):
            types[match.group(1)] = types.get(match.group(1), 0) + 1
    return {name: count for name, count in types.items()
            if name not in defined and name not in KEYWORDS and not CELL_NAME.search(name)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="netlist or RTL files that instantiate the SRAMs")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[macro]] list")
    parser.add_argument("--kit", required=True, help="the kit's NLDM folder")
    parser.add_argument("--models", required=True, help="simulation models of the SRAMs")
    parser.add_argument("--libs-out", help="file to list the Liberty views in, one a line")
    parser.add_argument("--used-out", help="file to list the instantiated macros in, one a line")
    args = parser.parse_args()

    entries = macro_entries(args.config)
    if not entries:
        fail(f"{args.config} lists no macro")
    names = [entry["name"] for entry in entries]

    libs = []
    for entry in entries:
        path = liberty(entry, args.kit)
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no Liberty view of macro {entry['name']} at {path}")
        libs.append(str(path))

    # MODELS
    # Every macro that the sources instantiate must be in the list, so that its
    # power is priced, and must have a model, so that it is simulated.
    if not Path(args.models).is_file():
        fail(f"no models file {args.models}")
    models = set(MODULE.findall(COMMENT.sub("", Path(args.models).read_text())))
    used = instantiated_macros(args.sources)
    if not used:
        fail(f"no macro instantiated in {', '.join(args.sources)}")
    unlisted = sorted(set(used) - set(names))
    if unlisted:
        fail(f"{', '.join(unlisted)} instantiated but not in the macro list of {args.config}")
    unmodelled = sorted(set(used) - models)
    if unmodelled:
        fail(f"no simulation model of {', '.join(unmodelled)} in {args.models}")

    print(f"sram_views: {args.config} lists {', '.join(names)}")
    print(f"sram_views: instantiated {', '.join(f'{name} x{count}' for name, count in sorted(used.items()))}")
    for path in libs:
        print(f"sram_views: liberty {path}")
    if args.libs_out:
        Path(args.libs_out).write_text("\n".join(libs) + "\n")
    if args.used_out:
        Path(args.used_out).write_text("\n".join(sorted(used)) + "\n")


if __name__ == "__main__":
    main()
