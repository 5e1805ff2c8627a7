#!/usr/bin/env python3
# ============================================================================
# plant_spare_faults.py : faulty copies of a placed DEF's spare cells
# ============================================================================

import re
import sys
from pathlib import Path

source, removed_target, floating_target = sys.argv[1:4]
text = Path(source).read_text()


def rewrite_section(text, name, change):
    match = re.search(rf"^({name}\s+)(\d+)(\s*;)(.*?)(^END\s+{name})", text, re.M | re.S)
    if not match:
        raise SystemExit(f"plant_spare_faults: the DEF has no {name} section")
    entries = [entry for entry in match.group(4).split(";") if entry.strip()]
    kept = [entry for entry in (change(entry) for entry in entries) if entry is not None]
    body = "".join(entry + ";" for entry in kept) + "\n"
    return text[:match.start()] + f"{match.group(1)}{len(kept)}{match.group(3)}{body}{match.group(5)}" + text[match.end():]


def entry_name(entry):
    name = re.match(r"\s*-\s+(\S+)", entry)
    return name.group(1) if name else None


groups = sorted(set(re.findall(r"^\s*-\s+(spare_g\d{3,})_lo\s", text, re.M)))
if len(groups) < 2:
    raise SystemExit(f"plant_spare_faults: {len(groups)} spare tie nets in {source}")

# One group removed with its tie net and every pin it had on other nets
group = groups[len(groups) // 2]
member = re.compile(rf"\s*\(\s*{group}_\S+\s+\S+\s*\)")


def drop_member(entry):
    name = entry_name(entry)
    if name == f"{group}_lo":
        return None
    connections, routing = re.match(r"(\s*-\s+\S+(?:\s*\([^()]*\))*)(.*)", entry, re.S).groups()
    kept = member.sub("", connections)
    if kept != connections and not re.search(r"\(", kept):
        return None
    return kept + routing


removed = rewrite_section(text, "COMPONENTS", lambda entry: None if (entry_name(entry) or "").startswith(f"{group}_") else entry)
removed = rewrite_section(removed, "NETS", drop_member)
if re.search(rf"\b{group}_", removed):
    raise SystemExit(f"plant_spare_faults: {group} is still named in the faulty copy")
Path(removed_target).write_text(removed)

# One input left floating, taken off the tie net of another group
floating_group = groups[0]
floated = []


def float_input(entry):
    if entry_name(entry) != f"{floating_group}_lo" or floated:
        return entry
    pin = re.search(rf"\s*\(\s*{floating_group}_(?!tielo\s)\S+\s+\S+\s*\)", entry)
    if pin:
        floated.append(" ".join(pin.group(0).strip()[1:-1].split()))
        return entry[:pin.start()] + entry[pin.end():]
    return entry


floating = rewrite_section(text, "NETS", float_input)
if not floated:
    raise SystemExit(f"plant_spare_faults: {floating_group}_lo holds no input to float")
Path(floating_target).write_text(floating)
print(f"planted: {group} removed, {floated[0]} floating")
