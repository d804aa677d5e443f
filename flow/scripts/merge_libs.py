# Merges Liberty files into one library for ABC. Each file's cells need the
# table templates of their own header, so every header group that the first
# file lacks is carried over too.
# Usage: python3 flow/scripts/merge_libs.py OUT.lib IN.lib...
import re
import sys


def groups(text, start, end):
    # Top-level groups "name (args) { ... }" between start and end
    position = start
    pattern = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{')
    while position < end:
        match = pattern.match(text, position)
        if not match:
            newline = text.find('\n', position)
            position = end if newline < 0 else newline + 1
            continue
        depth = 1
        index = match.end()
        while depth:
            brace = text.find('}', index)
            opening = text.find('{', index)
            if brace < 0:
                raise SystemExit('merge_libs: unbalanced braces')
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), match.group(2).strip(), text[match.start():index]
        position = index


def split(path):
    text = open(path).read()
    library = re.search(r'library\s*\(([^)]*)\)\s*\{', text)
    if not library:
        raise SystemExit(f'merge_libs: {path} has no library group')
    first_cell = re.search(r'^\s*cell\s*\(', text[library.end():], re.M)
    if not first_cell:
        raise SystemExit(f'merge_libs: {path} has no cells')
    body_start = library.end() + first_cell.start()
    body_end = text.rstrip().rfind('}')
    header_groups = [group for group in groups(text, library.end(), body_start) if group[0] != 'cell']
    cells = list(groups(text, body_start, body_end))
    return text[:body_start], header_groups, cells


out_path, paths = sys.argv[1], sys.argv[2:]
if not paths:
    raise SystemExit('merge_libs: no input files')

# A few cells stand in two of the kit's files. The first file's copy is kept.
header, known, first_cells = split(paths[0])
seen = {(kind, name.strip('"')) for kind, name, _ in known}
extra = []
cells = []
names = set()
dropped = 0
for index, path in enumerate(paths):
    header_groups, more_cells = (known, first_cells) if index == 0 else split(path)[1:]
    for kind, name, text in header_groups:
        if (kind, name.strip('"')) not in seen:
            seen.add((kind, name.strip('"')))
            extra.append(text)
    for kind, name, text in more_cells:
        if kind == 'cell' and name.strip('"') in names:
            dropped += 1
            continue
        names.add(name.strip('"'))
        cells.append((kind, name, text))

header = re.sub(r'library\s*\([^)]*\)', 'library (scamper_merged)', header, count=1)
with open(out_path, 'w') as out:
    out.write(header)
    for text in extra:
        out.write('\n' + text + '\n')
    for _, _, text in cells:
        out.write('\n' + text + '\n')
    out.write('}\n')
print(f'merge_libs: {len(names)} cells from {len(paths)} files, {dropped} repeated cells left out, {len(extra)} header groups added, {out_path}')
