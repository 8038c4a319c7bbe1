#!/usr/bin/env python3
"""Checks added to a bench since a commit, by the runs that reach them."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict

CHECK = re.compile(r'\b(fail|expect_register|expect_error|check_\w+)\s*\(')
TASK = re.compile(r'^\s*(?:task|function)\s+(?:automatic\s+)?(?:[\w\[\]:\s]+\s+)?(\w+)\s*\(')
END = re.compile(r'^\s*(endtask|endfunction)\b')
CASE_ITEM = re.compile(r'^\s*"(\w+)"\s*:\s*(\w+)\s*\(')


def routines(lines):
    """Name of the task or function around each line, and the calls in each."""
    owner = [None] * len(lines)
    calls = defaultdict(set)
    name = None
    for index, line in enumerate(lines):
        match = TASK.match(line)
        if match:
            name = match.group(1)
        owner[index] = name
        if name:
            for word in re.findall(r'\b(\w+)\s*\(', line):
                calls[name].add(word)
        if END.match(line):
            name = None
    return owner, calls


def reach(start, calls):
    seen = {start}
    stack = [start]
    while stack:
        for callee in calls.get(stack.pop(), ()):
            if callee in calls and callee not in seen:
                seen.add(callee)
                stack.append(callee)
    return seen


def added_lines(base, path, text):
    """Line numbers of the new file that the diff adds."""
    if text is None:
        diff = subprocess.run(['git', 'diff', '-U0', base, '--', path],
                              capture_output=True, text=True, check=True).stdout
    else:
        diff = subprocess.run(['diff', '-U0', base, path],
                              capture_output=True, text=True).stdout
    added = []
    number = 0
    for line in diff.splitlines():
        hunk = re.match(r'^@@ -\S+ \+(\d+)(?:,(\d+))? @@', line)
        if hunk:
            number = int(hunk.group(1))
            continue
        if line.startswith('+') and not line.startswith('+++'):
            added.append(number)
            number += 1
        elif not line.startswith('-'):
            number += 1
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='commit (or, with --file, the old bench file)')
    parser.add_argument('bench', help='the bench as it is now')
    parser.add_argument('--file', action='store_true', help='compare with a file instead of a commit')
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    lines = open(args.bench).read().splitlines()
    owner, calls = routines(lines)
    runs = {}
    for line in lines:
        match = CASE_ITEM.match(line)
        if match and match.group(2).startswith('run_'):
            runs[match.group(1)] = reach(match.group(2), calls)
    if not runs:
        sys.exit('bench_diff: no run table found in ' + args.bench)

    added = added_lines(args.base, args.bench, '' if args.file else None)
    checks = defaultdict(list)
    for number in added:
        text = lines[number - 1]
        if not CHECK.search(text) or re.match(r'^\s*(task|function)\b', text):
            continue
        routine = owner[number - 1] or '(always block)'
        where = sorted(r for r, tasks in runs.items() if routine in tasks) or ['every run']
        checks[', '.join(where)].append((number, routine, text.strip()))

    # New or changed task headers, which add stimulus as well as checks
    added_set = set(added)
    new_tasks = []
    for index, line in enumerate(lines):
        match = TASK.match(line)
        if match and index + 1 in added_set:
            name = match.group(1)
            where = sorted(r for r, tasks in runs.items() if name in tasks) or ['no run']
            new_tasks.append((name, ', '.join(where)))

    print(args.title or f'Checks added to {args.bench} since {args.base}')
    print(f'{len(added)} lines added, {sum(len(v) for v in checks.values())} of them checks, {len(new_tasks)} new or changed task headers')
    print()
    print('new or changed task headers and the runs that reach them')
    for name, where in new_tasks:
        print(f'  {name:32} {where}')
    for where in sorted(checks):
        print()
        print(f'runs: {where}')
        for number, routine, text in checks[where]:
            print(f'  {number:5}  {routine:28} {text[:110]}')


if __name__ == '__main__':
    main()
