import hashlib
import json
import sys

# The sign-off run's report lists the SHA-256 of every file it read. The
# hand-off takes its parasitics only when those of the layout files match.
report_path, *layout_files = sys.argv[1:]
with open(report_path) as report:
    inputs = json.load(report)["inputs"]
for path in layout_files:
    with open(path, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    if inputs.get(path) != digest:
        sys.exit(f"{report_path} is a sign-off run of another {path}")
print(f"{report_path} signed off this {' and '.join(layout_files)}")
