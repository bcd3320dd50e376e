import re
import sys

SCAN_INPUT = re.compile(r"(SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(.*?\.SI\()([^)]*)(\))", re.S)

# Swap the scan inputs of two flops far apart in the file, which breaks two chains or one.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
matches = list(SCAN_INPUT.finditer(text))
if len(matches) < 2:
    sys.exit(f"{source}: fewer than two scan flops")
first, second = matches[len(matches) // 3], matches[2 * len(matches) // 3]
pieces = [text[:first.start(3)], second.group(3), text[first.end(3):second.start(3)], first.group(3),
          text[second.end(3):]]
with open(target, "w") as handle:
    handle.write("".join(pieces))
print(f"scan inputs swapped: {first.group(2)} takes {second.group(3).strip()}, "
      f"{second.group(2)} takes {first.group(3).strip()}")
