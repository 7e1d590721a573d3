import os
import subprocess
import sys
import time


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: redate_results.py BUILD_FOLDER")
    root = sys.argv[1]

    # NEWEST CHECKOUT FILE
    # A checkout laid again has new dates, so make would build every result again. make signoff's resume calls
    # this only after it has found the checkout's build inputs equal in content to those that built the results.
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.split(b"\0")
    newest_source = max(os.lstat(path).st_mtime_ns for path in listed if path and os.path.lexists(path))

    # RESULT FILES, SYMBOLIC LINKS LEFT OUT
    dates = {}
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.islink(path):
                dates.setdefault(os.lstat(path).st_mtime_ns, []).append(path)
    if not dates:
        sys.exit(f"redate_results: no file under {root}")
    if min(dates) > newest_source:
        print(f"redate_results: {sum(map(len, dates.values()))} files already newer than the checkout")
        return

    # NEW DATES
    # Files that shared a date keep sharing one, since make takes a target as current when its prerequisite is
    # exactly as old.
    while time.time_ns() - newest_source < 2 * len(dates) * 1000:
        time.sleep(1)
    spacing = min(1_000_000, (time.time_ns() - newest_source) // (len(dates) + 1))
    for rank, old in enumerate(sorted(dates), start=1):
        new = newest_source + rank * spacing
        for path in dates[old]:
            os.utime(path, ns=(new, new), follow_symlinks=False)
    print(f"redate_results: {sum(map(len, dates.values()))} files in {len(dates)} dates moved after the checkout")


if __name__ == "__main__":
    main()
