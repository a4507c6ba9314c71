#!/usr/bin/env python3
# Flow stage stamps

import argparse
import configparser
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

TOOL_DIR = os.path.dirname(os.path.abspath(__file__))
FOLDERS = ('results', 'logs', 'reports')
STAGE_KEYS = {'orfs', 'scripts', 'variables', 'files', 'outputs', 'optional', 'remove', 'after'}

# The thread count and the work area's own paths do not change a database, so
# they stay out of every stamp
IGNORED = {
    'NUM_CORES', 'OPENROAD_ARGS', 'OPENROAD_CMD', 'OPENROAD_NO_EXIT_CMD', 'OPENROAD_GUI_CMD',
    'WORK_HOME', 'FLOW_VARIANT', 'RESULTS_DIR', 'LOG_DIR', 'REPORTS_DIR', 'OBJECTS_DIR',
    'MAKEFLAGS', 'MAKEFILE_LIST', 'CURDIR', 'DESIGN_CONFIG', 'DESIGN_DIR', 'UNSET_VARIABLES_NAMES',
    'RESULTS_ODB', 'RESULTS_DEF', 'RESULTS_GDS', 'RESULTS_OAS', 'RESULTS_V',
}

ENV_REFERENCE = re.compile(r'\$\{?(?:::)?env\((\w+)\)\}?')
SOURCE_LINE = re.compile(r'^\s*(?:log_cmd\s+)?(?:source|read_sdc)\s+(?:-\S+\s+)*(\S.*?)\s*(?:;.*)?$')
STEP_HOOK_LINE = re.compile(r'^\s*source_step_tcl\s+(\w+)\s+(\w+)')
ENV_HOOK_LINE = re.compile(r'^\s*source_env_var_if_exists\s+(\w+)')
FILE_JOIN = re.compile(r'^\[file join (.+)\]$')
WORD = re.compile(r'[A-Za-z_][A-Za-z0-9_]*')


class StampError(Exception):
    pass


def say(message):
    print(f'Stamps: {message}', flush=True)


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


class Stage:
    def __init__(self, name, section):
        unknown = set(section) - STAGE_KEYS
        if unknown:
            raise StampError(f'stage {name}: unknown keys {" ".join(sorted(unknown))}')
        self.name = name
        self.orfs = section.get('orfs', '').strip()
        self.scripts = section.get('scripts', '').split()
        self.variables = section.get('variables', '').split()
        self.files = section.get('files', '').split()
        self.outputs = section.get('outputs', '').split()
        self.optional = set(section.get('optional', '').split())
        self.remove = section.get('remove', '').split()
        self.after = section.get('after', '').strip()
        if not self.outputs:
            raise StampError(f'stage {name}: no outputs')
        for pattern in self.remove:
            if pattern.split('/')[0] not in FOLDERS:
                raise StampError(f'stage {name}: {pattern} is not in {", ".join(FOLDERS)}')


def load_stages(paths):
    stages = []
    for path in paths:
        parser = configparser.ConfigParser(interpolation=None)
        if not parser.read(path):
            raise StampError(f'cannot read {path}')
        for name in parser.sections():
            if name in [stage.name for stage in stages]:
                raise StampError(f'stage {name} is defined twice')
            stage = Stage(name, parser[name])
            if stage.after:
                names = [other.name for other in stages]
                if stage.after not in names:
                    raise StampError(f'stage {name}: no stage {stage.after} to follow')
                stages.insert(names.index(stage.after) + 1, stage)
            else:
                stages.append(stage)
    return stages


def read_yaml_stages(path):
    # Read only the stage lists, as the standard library has no YAML reader
    stages = {}
    name = None
    in_list = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^([A-Za-z_][A-Za-z0-9_]*):\s*$', line)
            if match:
                name = match.group(1)
                stages[name] = None
                in_list = False
                continue
            if name and re.match(r'^  stages:\s*$', line):
                stages[name] = []
                in_list = True
                continue
            if in_list:
                match = re.match(r'^    - (.+?)\s*$', line)
                if match:
                    stages[name].append(match.group(1))
                    continue
                in_list = False
    if not any(stages.values()):
        raise StampError(f'no stage lists found in {path}')
    return stages


class Flow:
    def __init__(self, args):
        self.root = os.path.abspath(args.root)
        self.work = os.path.abspath(args.work)
        self.variant = args.variant
        self.flow_home = os.path.abspath(args.flow_home)
        self.config = os.path.abspath(args.config)
        self.make_args = args.make_arg or []
        self.previous = os.path.abspath(args.previous) if args.previous else None
        self.stages = load_stages(args.definitions or [os.path.join(TOOL_DIR, 'stage_stamps.ini')])
        self.stamp_dir = self.folder('results', 'stamps')
        self._settings = None
        self._yaml = None
        self._texts = {}
        self._hashes = {}
        self._lists = {}
        self.newest_input = 0

        prefixes = [(self.work, '$WORK'), (self.root, '$REPO'), (self.flow_home, '$FLOW_HOME')]
        if os.environ.get('PDK_ROOT'):
            prefixes.append((os.path.abspath(os.environ['PDK_ROOT']), '$PDK_ROOT'))
        prefixes += [(os.path.realpath(path), token) for path, token in prefixes]
        self.prefixes = sorted(set(prefixes), key=lambda item: -len(item[0]))

    def folder(self, kind, *parts):
        return os.path.join(self.work, kind, 'ihp-sg13g2', 'lugworm_dec', self.variant, *parts)

    def stage(self, name):
        for stage in self.stages:
            if stage.name == name:
                return stage
        raise StampError(f'no stage {name}')

    # Strip the checkout's and the work area's location from paths and values
    def label(self, path):
        for prefix, token in self.prefixes:
            if path == prefix or path.startswith(prefix + '/'):
                rest = path[len(prefix):].lstrip('/')
                if token == '$REPO':
                    return rest or '.'
                return f'{token}/{rest}' if rest else token
        return path

    def normalise(self, value):
        for prefix, token in self.prefixes:
            value = re.sub(re.escape(prefix) + r'(?=/|\s|$)', lambda _: token, value)
        return value

    def inside(self, path, top):
        path = os.path.realpath(path)
        top = os.path.realpath(top)
        return path == top or path.startswith(top + '/')

    # Read the settings as ORFS's make evaluates them
    @property
    def settings(self):
        if self._settings is None:
            command = ['make', '--no-print-directory', '-C', self.flow_home,
                       f'DESIGN_CONFIG={self.config}', f'WORK_HOME={self.work}',
                       f'FLOW_VARIANT={self.variant}', *self.make_args, 'print-ISSUE_VARIABLES']
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode:
                raise StampError('make could not list the flow settings:\n' + result.stderr[-2000:])
            lines = result.stdout.splitlines()
            starts = [index for index, line in enumerate(lines) if line.startswith('ISSUE_VARIABLES:')]
            if len(starts) != 1:
                raise StampError('make printed no settings list')
            settings = {}
            first = lines[starts[0]][len('ISSUE_VARIABLES:'):]
            for line in [first] + lines[starts[0] + 1:]:
                if not line.strip():
                    continue
                match = re.match(r'^\s*([^=\s]+)=(.*)$', line)
                if not match:
                    raise StampError(f'cannot read the settings line: {line}')
                name, value = match.groups()

                # Skip make's own names, such as ??, which no script can read
                if not WORD.fullmatch(name):
                    continue
                settings[name] = '' if value == "''" else value
            if 'SCRIPTS_DIR' not in settings or 'PLATFORM' not in settings:
                raise StampError('the settings list has no SCRIPTS_DIR or PLATFORM')
            self._settings = settings
        return self._settings

    @property
    def yaml(self):
        if self._yaml is None:
            self._yaml = read_yaml_stages(os.path.join(self.settings['SCRIPTS_DIR'], 'variables.yaml'))
        return self._yaml

    def text(self, path):
        if path not in self._texts:
            with open(path, errors='replace') as handle:
                self._texts[path] = handle.read()
        return self._texts[path]

    def file_hash(self, path):
        if path not in self._hashes:
            self._hashes[path] = sha256_file(path)
            self.newest_input = max(self.newest_input, os.stat(path).st_mtime_ns)
        return self._hashes[path]

    def expand(self, word):
        return re.sub(r'\$\{(\w+)\}', lambda match: self.settings.get(match.group(1), match.group(0)), word)

    # List the files that a value names, and the files in an include folder
    # of the checkout. Nothing inside the work area is an input.
    def value_files(self, name, value):
        files = []
        for word in value.split():
            if not word.startswith('/') or self.inside(word, self.work):
                continue
            if os.path.isfile(word):
                files.append(word)
            elif name.endswith('_INCLUDE_DIRS') and os.path.isdir(word) and self.inside(word, self.root):
                for entry in sorted(os.listdir(word)):
                    path = os.path.join(word, entry)
                    if os.path.isfile(path) and not entry.startswith('.'):
                        files.append(path)
        return files

    def missing_files(self, value):
        return [word for word in value.split()
                if word.startswith('/') and not self.inside(word, self.work) and not os.path.exists(word)]

    # Resolve what one line of a Tcl file sources
    def sourced(self, path, line):
        match = STEP_HOOK_LINE.match(line)
        if match:
            return 'hook', f'{match.group(1)}_{match.group(2)}_TCL'
        match = ENV_HOOK_LINE.match(line)
        if match:
            return 'hook', match.group(1)
        match = SOURCE_LINE.match(line)
        if not match:
            return None, None
        argument = match.group(1).strip()
        joined = FILE_JOIN.match(argument)
        if joined:
            argument = '/'.join(part.strip('"') for part in joined.group(1).split())
        argument = argument.strip('"{}')
        resolved = ENV_REFERENCE.sub(lambda found: self.settings.get(found.group(1), found.group(0)), argument)

        # Skip a database's SDC in the work area, which the previous stamp covers
        if os.path.isabs(resolved) and self.inside(resolved, self.work):
            return None, None
        if '$' not in resolved and '[' not in resolved:
            candidate = resolved if os.path.isabs(resolved) else os.path.join(os.path.dirname(path), resolved)
            if os.path.isfile(candidate):
                return 'file', os.path.normpath(candidate)

        # A folder held in a Tcl variable is taken as the sourcing file's own
        # folder, which is where the project keeps every SDC that it sources
        name = os.path.basename(resolved)
        if '$' not in name and '[' not in name:
            candidate = os.path.join(os.path.dirname(path), name)
            if os.path.isfile(candidate):
                return 'file', candidate
        return 'unresolved', argument

    def closure(self, roots):
        found = []
        hooks = set()
        pending = list(roots)
        while pending:
            path = pending.pop(0)
            if path in found:
                continue
            found.append(path)
            for number, line in enumerate(self.text(path).splitlines(), 1):
                if line.lstrip().startswith('#'):
                    continue
                kind, target = self.sourced(path, line)
                if kind == 'file':
                    pending.append(target)
                elif kind == 'hook':
                    hooks.add(target)
                elif kind == 'unresolved' and self.inside(path, self.root):
                    raise StampError(f'{self.label(path)}:{number}: cannot find the file that '
                                     f'"{line.strip()}" reads')
        return found, hooks

    def stage_list(self, stage, previous):
        settings = self.settings
        yaml = self.yaml
        if stage.orfs and not any(stage.orfs in (stages or []) for stages in yaml.values()):
            raise StampError(f'stage {stage.name}: variables.yaml has no stage {stage.orfs}')

        # ORFS erases a listed variable in every stage that the list leaves
        # out. A stage outside ORFS's steps, such as a script run through
        # ORFS's run target, sees every setting.
        names = {name for name, stages in yaml.items()
                 if stages and (stage.orfs in stages or 'All stages' in stages)}
        names = {name for name in names | set(stage.variables) if name in settings} - IGNORED
        unlisted = {name for name in settings if not stage.orfs or not yaml.get(name)} - IGNORED

        roots = []
        for script in stage.scripts:
            path = os.path.join(settings['SCRIPTS_DIR'], script)
            if not os.path.isfile(path):
                raise StampError(f'stage {stage.name}: no ORFS script {script}')
            roots.append(path)
        extra = []
        for entry in stage.files:
            path = self.expand(entry)
            path = path if os.path.isabs(path) else os.path.join(self.root, path)
            matches = sorted(glob.glob(path))
            if not matches:
                raise StampError(f'stage {stage.name}: no file {entry}')
            extra += matches
        roots += [path for path in extra if path.endswith(('.tcl', '.sdc'))]

        # Unlisted settings belong to the stage if its scripts name them, and
        # a setting found that way can name further scripts
        while True:
            scripts = [path for name in sorted(names) for path in self.value_files(name, settings[name])
                       if path.endswith(('.tcl', '.sdc'))]
            files, hooks = self.closure(roots + scripts)
            words = set()
            for path in files:
                words.update(WORD.findall(self.text(path)))
            added = ((unlisted & words) | (hooks & set(settings))) - names - IGNORED
            if not added:
                break
            names |= added

        # read_liberty.tcl reads each corner's <CORNER>_LIB_FILES by a
        # computed name, which no word search finds
        if 'CORNERS' in names:
            names |= {f'{corner.upper()}_LIB_FILES' for corner in settings['CORNERS'].split()} & set(settings)

        entries = []
        if previous:
            entries.append(f'previous {previous[0]} {previous[1]}')
        inputs = set(files) | set(extra)
        for name in sorted(names):
            value = settings[name]
            entries.append(f'setting {name}={self.normalise(" ".join(value.split()))}')
            inputs.update(self.value_files(name, value))
            entries += [f'missing {self.label(path)}' for path in self.missing_files(value)]
        for path in sorted(inputs, key=self.label):
            entries.append(f'file {self.label(path)} {self.file_hash(path)}')
        return '\n'.join(entries) + '\n'

    # Compute the stamps up to the stage named, each over its predecessor's
    def compute(self, last=None):
        previous = None
        if self.previous:
            if not os.path.isfile(self.previous):
                raise StampError(f'no stamp {self.previous} to build on')
            with open(self.previous) as handle:
                previous = (self.label(self.previous), handle.read().strip())
        for stage in self.stages:
            if stage.name not in self._lists:
                self._lists[stage.name] = self.stage_list(stage, previous)
            digest = hashlib.sha256(self._lists[stage.name].encode()).hexdigest()
            previous = (stage.name, digest)
            if stage.name == last:
                break
        for value in self.settings.values():
            for word in value.split():
                if word.startswith('/') and os.path.isfile(word) and not self.inside(word, self.work):
                    self.newest_input = max(self.newest_input, os.stat(word).st_mtime_ns)

    def listing(self, name):
        return self._lists[name]

    def digest(self, name):
        return hashlib.sha256(self._lists[name].encode()).hexdigest()

    def stored(self, name):
        try:
            with open(os.path.join(self.stamp_dir, f'{name}.sha')) as handle:
                return handle.read().strip()
        except FileNotFoundError:
            return None

    def stored_listing(self, name):
        try:
            with open(os.path.join(self.stamp_dir, f'{name}.txt')) as handle:
                return handle.read()
        except FileNotFoundError:
            return ''

    def write_stamp(self, name):
        os.makedirs(self.stamp_dir, exist_ok=True)
        with open(os.path.join(self.stamp_dir, f'{name}.txt'), 'w') as handle:
            handle.write(self._lists[name])
        with open(os.path.join(self.stamp_dir, f'{name}.sha'), 'w') as handle:
            handle.write(self.digest(name) + '\n')

    def drop_stamp(self, name):
        for suffix in ('sha', 'txt'):
            path = os.path.join(self.stamp_dir, f'{name}.{suffix}')
            if os.path.exists(path):
                os.remove(path)

    def output_path(self, output):
        if output.startswith('logs/'):
            return self.folder('logs', output[len('logs/'):])
        return self.folder('results', output)

    # Find the outputs in build order, up to the first missing one that a run
    # must write
    def present(self, stage, upto=None):
        paths = []
        for output in stage.outputs:
            path = self.output_path(output)
            if os.path.isfile(path):
                paths.append(path)
            elif output not in stage.optional:
                return paths, False
            if output == upto:
                break
        return paths, True

    def remove_outputs(self, stage):
        count = 0
        patterns = [f'results/{output}' for output in stage.outputs] + stage.remove
        for pattern in patterns:
            kind, _, rest = pattern.partition('/')
            for path in glob.glob(self.folder(kind, rest)):
                if os.path.isdir(path) and not os.path.islink(path):
                    shutil.rmtree(path)
                else:
                    os.remove(path)
                count += 1
        self.drop_stamp(stage.name)
        return count

    # Tell why a stage's stamp changed, from the stored list of its inputs
    def reason(self, name):
        def entries(text):
            keyed = {}
            for line in text.splitlines():
                kind, _, rest = line.partition(' ')
                key = rest.split('=', 1)[0] if kind == 'setting' else rest.split(' ', 1)[0]
                keyed[(kind, key)] = line
            return keyed

        old = entries(self.stored_listing(name))
        new = entries(self.listing(name))
        if not old:
            return 'stamp changed'
        changed = [key for key in new if key in old and new[key] != old[key]]
        added = [key for key in new if key not in old]
        dropped = [key for key in old if key not in new]
        previous = [key for key in changed if key[0] == 'previous']
        own = [key for key in changed if key[0] != 'previous']
        if previous and not own and not added and not dropped:
            return f'follows {previous[0][1]}'
        words = [f'changed {kind} {key}' if kind == 'setting' else f'changed {key}' for kind, key in own]
        words += [f'new {kind} {key}' for kind, key in added if kind != 'previous']
        words += [f'no {kind} {key}' for kind, key in dropped if kind != 'previous']
        if len(words) > 3:
            words = words[:3] + [f'{len(words) - 3} more']
        return ', '.join(words) or 'stamp changed'

    # Date the kept outputs in build order, each newer than every input and
    # than the one before, so that ORFS's make takes them as up to date
    def restore_dates(self, paths):
        if not paths:
            return
        step = 1_000_000
        while time.time_ns() - (len(paths) + 1) * step <= self.newest_input:
            time.sleep(0.05)
        start = time.time_ns() - (len(paths) + 1) * step
        for index, path in enumerate(paths):
            stamp = start + index * step
            os.utime(path, ns=(stamp, stamp))


def removed(count):
    if not count:
        return ''
    return ' (1 file removed)' if count == 1 else f' ({count} files removed)'


def command_check(flow, args):
    stages = flow.stages
    if not os.path.isdir(flow.stamp_dir):
        built = [stage.name for stage in stages if flow.present(stage)[0]]
        if built:
            raise StampError(f'databases of {", ".join(built)} have no stamps. Adopt them as built '
                             'from the current inputs (make flow-adopt) or clean the flow (make flow-clean)')

        # Mark the work area as stamped, so that what a broken first run
        # leaves behind is redone rather than refused
        os.makedirs(flow.stamp_dir)

    flow.compute()
    kept = []
    redo = None
    for stage in stages:
        if redo:
            count = flow.remove_outputs(stage)
            say(f'{stage.name:<10} redo, follows {redo}' + removed(count))
            continue
        stored = flow.stored(stage.name)
        paths, complete = flow.present(stage)
        if stored is None:
            why = 'no stamp'
        elif stored != flow.digest(stage.name):
            why = flow.reason(stage.name)
        elif complete:
            kept += paths
            say(f'{stage.name:<10} kept')
            continue
        elif paths:
            kept += paths
            redo = stage.name
            say(f'{stage.name:<10} kept up to {os.path.basename(paths[-1])}, ORFS goes on from there')
            continue
        else:
            why = f'{stage.outputs[0]} missing'
        count = flow.remove_outputs(stage)
        say(f'{stage.name:<10} redo, {why}' + removed(count))
        redo = stage.name
    flow.restore_dates(kept)
    return 0


def command_run(flow, args):
    stage = flow.stage(args.stage)
    if args.upto and args.upto not in stage.outputs:
        raise StampError(f'stage {stage.name} has no output {args.upto}')
    if not args.command:
        raise StampError('no command to run')
    flow.compute(stage.name)
    stored = flow.stored(stage.name)
    digest = flow.digest(stage.name)
    paths, complete = flow.present(stage, args.upto)
    if stored == digest and complete:
        say(f'{stage.name:<10} kept, not run')
        return 0
    if stored != digest and paths:
        raise StampError(f'the outputs of {stage.name} are not stamped from its current inputs, so run '
                         'the check first (make flow-stamps)')

    status = subprocess.call(args.command)
    if status:
        say(f'{stage.name:<10} failed (exit {status}), no stamp written')
        return status
    paths, complete = flow.present(stage, args.upto)
    if not complete:
        raise StampError(f'{stage.name} ended without writing all of its outputs')
    flow.write_stamp(stage.name)
    say(f'{stage.name:<10} stamped {digest[:12]}' + (f' up to {args.upto}' if args.upto else ''))
    return 0


def command_adopt(flow, args):
    flow.compute()
    kept = []
    for stage in flow.stages:
        paths, complete = flow.present(stage)
        if not paths:
            say(f'{stage.name:<10} not adopted, {stage.outputs[0]} missing')
            break
        flow.write_stamp(stage.name)
        kept += paths
        if not complete:
            say(f'{stage.name:<10} adopted up to {os.path.basename(paths[-1])}')
            break
        say(f'{stage.name:<10} adopted')
    flow.restore_dates(kept)
    return 0


def command_show(flow, args):
    flow.compute(args.stage)
    sys.stdout.write(flow.listing(args.stage))
    say(f'{args.stage:<10} stamp {flow.digest(args.stage)}, stored {flow.stored(args.stage) or "none"}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Redo a flow stage when the content of its inputs changes.',
                                     usage='%(prog)s [options] {check,run,adopt,show} ... [-- command]')
    parser.add_argument('--root', default=os.path.dirname(TOOL_DIR), help='checkout')
    parser.add_argument('--work', required=True, help="ORFS's WORK_HOME")
    parser.add_argument('--variant', default='base', help="ORFS's FLOW_VARIANT")
    parser.add_argument('--flow-home', default=os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
    parser.add_argument('--config', required=True, help="ORFS's DESIGN_CONFIG")
    parser.add_argument('--definitions', action='append', help='stage definitions, in order (repeatable)')
    parser.add_argument('--make-arg', action='append', help='further VARIABLE=VALUE for ORFS (repeatable)')
    parser.add_argument('--previous', help='stored stamp that the first stage builds on, such as another variant\'s')
    commands = parser.add_subparsers(dest='action', required=True)
    commands.add_parser('check', help='keep or redo each stage before ORFS runs')
    run = commands.add_parser('run', help='run a stage unless it is kept, then stamp it')
    run.add_argument('stage')
    run.add_argument('--upto', help='stamp once the outputs up to this one are written')
    commands.add_parser('adopt', help='stamp existing outputs as built from the current inputs')
    show = commands.add_parser('show', help="print a stage's inputs and stamp")
    show.add_argument('stage')

    # Split off the stage's command after a bare --
    argv = sys.argv[1:]
    split = argv.index('--') if '--' in argv else len(argv)
    args = parser.parse_args(argv[:split])
    args.command = argv[split + 1:]
    actions = {'check': command_check, 'run': command_run, 'adopt': command_adopt, 'show': command_show}
    try:
        return actions[args.action](Flow(args), args)
    except (StampError, OSError) as error:
        say(f'error: {error}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
