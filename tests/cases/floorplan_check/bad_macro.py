"""Writes a copy of a placed DEF in which K0 stands unmirrored without its halo and one request pin sits
on the east edge. The floorplan check must fail on it."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, turned = re.subn(r"(u_keystore[./]u_key_ram0[./]u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN \+ HALO [\d ]+;",
                       r"\1 N ;", text)
width = int(re.search(r"DIEAREA .*\( (\d+) \d+ \) \( \d+ \d+ \) \( \d+ \d+ \) ;", text).group(1))
pin = re.search(r"- req_data\[0\] .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text, flags=re.S)
if turned != 1 or pin is None:
    sys.exit("bad_macro: the DEF does not have the expected K0 line or request pin")
moved = pin.group(0).replace(f"( {pin.group(1)} {pin.group(2)} )", f"( {width - int(pin.group(1))} {pin.group(2)} )")
text = text.replace(pin.group(0), moved)
open(target, "w").write(text)
