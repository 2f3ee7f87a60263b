# ---------------------------------------------------------------------------
# manifest.py - size, hash and source of every hand-off view
# ---------------------------------------------------------------------------

# Run as: manifest.py VIEWS OUT LEVEL=LAYOUT... -- LEVEL:FILE:SOURCE...

import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + (" with local changes" if changes.stdout.strip() else "")


def main():
    if "--" not in sys.argv:
        sys.exit("usage: manifest.py VIEWS OUT LEVEL=LAYOUT... -- LEVEL:FILE:SOURCE...")
    split = sys.argv.index("--")
    views, out = sys.argv[1:3]
    layouts = dict(argument.split("=", 1) for argument in sys.argv[3:split])
    entries = [argument.split(":", 2) for argument in sys.argv[split + 1:]]

    faults = []
    rows = []
    for level, name, source in entries:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
            continue
        rows.append((name, os.path.getsize(path), sha256(path), level, source))
    if faults:
        for fault in faults:
            print(f"manifest: {fault}", file=sys.stderr)
        sys.exit(1)

    lines = ["# Hand-off views of Skink-TXS, written by flow/lib/views/manifest.py", f"# commit {commit()}"]
    for level, layout in layouts.items():
        database = os.path.join(layout, "6_final.odb")
        stamp_path = os.path.join(layout, "layout.hash")
        stamp = open(stamp_path).read().split()[0][:16] if os.path.isfile(stamp_path) else "none"
        lines.append(f"# {level}: {database} sha256 {sha256(database)[:16]}, layout stamp {stamp}")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  {'level':<10}  from")
    for name, size, digest, level, source in rows:
        sources = ", ".join(os.path.join(layouts[level], part) for part in source.split("+"))
        lines.append(f"{name:<{width}}  {size:>11}  {digest}  {level:<10}  {sources}")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views in {out}")


if __name__ == "__main__":
    main()
