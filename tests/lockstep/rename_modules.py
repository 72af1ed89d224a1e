#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

# Cell-library and macro models are shared by both copies of the design.
KEPT = ['fakeregfile_*', '*_ASAP7_75t_*']

SUFFIXES = ('.v', '.sv', '.vh', '.svh')

KEYWORDS = set('''
always always_comb always_ff always_latch and assert assign assume automatic begin buf bufif0 bufif1 case
casex casez cmos cover deassign default defparam disable else end endcase endfunction endgenerate endmodule
endtask event for force forever fork function generate genvar if initial inout input integer join join_any
join_none localparam logic macromodule module nand negedge nmos nor not notif0 notif1 or output parameter
pmos posedge pull0 pull1 pulldown pullup rcmos real realtime reg release repeat return rnmos rpmos rtran
rtranif0 rtranif1 signed specify static supply0 supply1 task time tran tranif0 tranif1 tri tri0 tri1 triand
trior trireg unique unsigned wait wand while wire wor xnor xor bit byte int longint shortint string var
'''.split())

COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
DEFINITION = re.compile(r'(?<![\w$])(?:macro)?module\s+(?:(?:automatic|static)\s+)?([A-Za-z_][\w$]*)')
OTHER_UNIT = re.compile(r'(?<![\w$])(package|interface|program|primitive|config)\s+[A-Za-z_\\]')
# A module name at the start of a statement, followed by a parameter list or an
# instance name and its port list
INSTANCE = re.compile(r'(?:^|(?<=[;\s]))([A-Za-z_][\w$]*)(?=\s*#\s*\(|\s+([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\()')


class RenameError(Exception):
    pass


def blank(text):
    # Comments and strings become spaces of the same length, so positions still match.
    return COMMENT_OR_STRING.sub(lambda match: re.sub(r'[^\n]', ' ', match.group(0)), text)


def kept(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in KEPT)


def definitions(text):
    # Every module keyword must open a definition that the pattern reads, so that no
    # unusual form, such as an escaped name, slips past the renaming.
    code = blank(text)
    names = [match.group(1) for match in DEFINITION.finditer(code)]
    if len(re.findall(r'(?<![\w$])(?:macro)?module(?![\w$])', code)) != len(names):
        raise RenameError('a module definition that the renaming cannot read')
    other = OTHER_UNIT.search(code)
    if other:
        raise RenameError(f'a {other.group(1)}, which the renaming does not handle')
    return names


def instances(text):
    code = blank(text)
    found = []
    for match in INSTANCE.finditer(code):
        name = match.group(1)
        before = code[max(0, match.start(1) - 80):match.start(1)].rstrip()
        if name in KEYWORDS or match.group(2) in KEYWORDS or before.endswith(('.', ':')):
            continue
        found.append((name, match.start(1)))
    return found


def rename(text, names, prefix):
    # Only definitions and instantiations change. Signals and ports that happen to share
    # a module's name keep theirs.
    code = blank(text)
    spans = []
    for match in DEFINITION.finditer(code):
        if match.group(1) in names:
            spans.append(match.start(1))
    for match in re.finditer(r'\bendmodule\s*:\s*([A-Za-z_][\w$]*)', code):
        if match.group(1) in names:
            spans.append(match.start(1))
    for name, start in instances(text):
        if name in names:
            spans.append(start)
    for start in sorted(set(spans), reverse=True):
        text = text[:start] + prefix + text[start:]
    return text, len(set(spans))


def main():
    parser = argparse.ArgumentParser(description='Copy an RTL folder with its modules renamed by a prefix.')
    parser.add_argument('source', type=pathlib.Path, help='folder of the RTL to copy')
    parser.add_argument('out', type=pathlib.Path, help='folder of the renamed copy')
    parser.add_argument('--prefix', default='ref_')
    parser.add_argument('--top', action='append', default=[], help='module that must be defined and renamed')
    args = parser.parse_args()

    files = sorted(path for path in args.source.iterdir() if path.suffix in SUFFIXES) if args.source.is_dir() else []
    if not files:
        raise RenameError(f'{args.source}: no RTL files')
    texts = {path.name: path.read_text() for path in files}

    # NAMES TO RENAME
    defined = {}
    for file_name, text in texts.items():
        try:
            found = definitions(text)
        except RenameError as error:
            raise RenameError(f'{file_name}: {error}')
        for name in found:
            if name in defined:
                raise RenameError(f'module {name} is defined in {defined[name]} and {file_name}')
            defined[name] = file_name
    names = {name for name in defined if not kept(name)}
    for top in args.top:
        if top not in names:
            raise RenameError(f'module {top} is not defined in {args.source}')

    # Every instantiated module must be one of the copy's own or a library cell.
    for file_name, text in texts.items():
        for name, _ in instances(text):
            if name not in defined and not kept(name):
                raise RenameError(f'{file_name} instantiates {name}, which {args.source} does not define '
                                  'and which is no library cell')

    # RENAMED COPY
    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.out.iterdir():
        if path.suffix in SUFFIXES:
            path.unlink()
    changed = 0
    renamed = {}
    for file_name, text in texts.items():
        renamed[file_name], count = rename(text, names, args.prefix)
        changed += count
        (args.out / file_name).write_text(renamed[file_name])

    # CHECK OF THE COPY
    new_names = {args.prefix + name for name in names}
    copied = {}
    for file_name, text in renamed.items():
        for name in definitions(text):
            copied[name] = file_name
            if name not in new_names and not kept(name):
                raise RenameError(f'{args.out / file_name} still defines {name}')
        for name, _ in instances(text):
            if name in names:
                raise RenameError(f'{args.out / file_name} still instantiates {name}')
    for name in sorted(names):
        if args.prefix + name not in copied:
            raise RenameError(f'module {name} was not found under its new name {args.prefix}{name}')

    print(f'rename_modules: {len(names)} modules of {len(files)} files renamed with {args.prefix} '
          f'({changed} definitions and instantiations) into {args.out}')


if __name__ == '__main__':
    try:
        main()
    except (RenameError, OSError) as error:
        print(f'rename_modules: {error}', file=sys.stderr)
        sys.exit(1)
