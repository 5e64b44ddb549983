#!/usr/bin/env python3
# ORFS redoes a stage when a source is newer than its result, and a new checkout gives every file a
# new date. Each file whose content equals the one recorded at the level's last flow call gets that
# call's date back, so that only stages whose sources changed in content run again. Files named
# after the record (another level's views) are treated the same way.
import hashlib
import os
import sys


def sources(root):
    for directory, subdirectories, names in os.walk(root):
        if directory == root:
            subdirectories[:] = [name for name in subdirectories if name not in (".git", "build")]
        subdirectories.sort()
        for name in sorted(names):
            path = os.path.join(directory, name)
            if os.path.isfile(path) and not os.path.islink(path):
                yield os.path.relpath(path, root)


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def read_record(path):
    record = {}
    if not os.path.exists(path):
        return record
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                sys.exit(f"source dates: {path}:{number} cannot be read: {line.rstrip()}")
            record[fields[2]] = (fields[0], int(fields[1]))
    return record


def main():
    root = os.path.abspath(sys.argv[1])
    record_path = sys.argv[2]
    record = read_record(record_path)
    restored = 0
    changed = 0
    rows = []

    # views that a level's build has not yet written are left to ORFS to find missing
    views = [os.path.relpath(os.path.abspath(path), root) for path in sys.argv[3:]]
    views = [name for name in views if os.path.isfile(os.path.join(root, name))]

    for name in list(sources(root)) + views:
        path = os.path.join(root, name)
        content = digest(path)
        status = os.stat(path)
        mtime = status.st_mtime_ns
        if name in record and record[name][0] == content:
            if record[name][1] != mtime:
                os.utime(path, ns=(status.st_atime_ns, record[name][1]))
                mtime = record[name][1]
                restored += 1
        elif record:
            changed += 1
        rows.append(f"{content}\t{mtime}\t{name}\n")

    # written aside and renamed, since a stopped run must not leave half a record
    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as output:
        output.writelines(rows)
    os.replace(temporary, record_path)

    if restored or changed:
        print(f"source dates: {restored} files given their recorded date back, {changed} new or changed")


if __name__ == "__main__":
    main()
