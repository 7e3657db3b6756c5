#!/usr/bin/env python3
import sys

COUNT = 200
CELL = "BUFx24_ASAP7_75t_R"

source, target = sys.argv[1:3]
text = open(source).read()
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"{source} has no endmodule")
extra = "".join(f"  {CELL} north_extra_{index} ();\n" for index in range(COUNT))
open(target, "w").write(text[:end] + extra + text[end:])
print(f"{target}: {COUNT} unconnected {CELL} added")
