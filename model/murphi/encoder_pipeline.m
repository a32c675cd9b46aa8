-- Encoder pipeline, cycle by cycle

const
  NCOLS: 3;
  NROWS: 3;
  TSIZE: 4;
  FSTEAL: 2;

  -- A row value names the table entry whose write produced it, so each
  -- write can be checked against the link it extends
  STALE: TSIZE;
  ZERO: TSIZE + 1;

type
  Value: 0..TSIZE + 1;
  Address: 0..TSIZE - 1;
  Next: 0..TSIZE;
  RowField: 0..NROWS;
  ColField: 0..NCOLS - 1;
  Row: 0..NROWS - 1;
  Column: 0..NCOLS - 1;

  Word: record
    address: Address;
    row: RowField;
    column: ColField;
    columnLast: boolean;
    tableLast: boolean;
  end;

  Entry: record
    address: Address;
    row: RowField;
    column: Column;
    load: boolean;
    refColumn: Column;
    refPrevious: Value;
  end;

var
  columns: 0..NCOLS;

  -- table reader: word register and read-ahead address
  tValid: boolean;
  tWord: Word;
  fetch: Next;
  stopped: boolean;
  first: boolean;
  prevLast: boolean;

  -- column load, rotator stages, write stage
  lValid: boolean;
  lEntry: Entry;
  colReg: Column;
  r1Valid: boolean;
  r1Entry: Entry;
  r2Valid: boolean;
  r2Entry: Entry;
  wValid: boolean;
  wEntry: Entry;

  -- accumulator slot and touched mask
  memory: array [Row] of Value;
  touched: array [Row] of boolean;
  wrongColumn: boolean;

  -- framer read port
  steal: array [0..1] of 0..FSTEAL;
  turn: 0..1;

  -- reference model of the specification
  refColReg: Column;
  refLast: array [Row] of Value;
  refTouched: array [Row] of boolean;
  formulaDiffers: boolean;

function adds(e: Entry): boolean;
begin
  return e.row < NROWS;
end;

function finished(): boolean;
begin
  return stopped & !tValid & !lValid & !r1Valid & !r2Valid & !wValid;
end;

-- Table word can be read at the next edge
function readPossible(): boolean;
begin
  return !stopped & fetch < TSIZE;
end;

ruleset m: 0..NCOLS do
  startstate "codeword start"
    columns := m;
    tValid := false;
    undefine tWord;
    fetch := 0;
    stopped := false;
    first := true;
    prevLast := false;
    lValid := false;
    undefine lEntry;
    undefine colReg;
    r1Valid := false;
    undefine r1Entry;
    r2Valid := false;
    undefine r2Entry;
    wValid := false;
    undefine wEntry;

    -- Slot holds an earlier codeword; its touched mask is cleared at start
    for r: Row do
      memory[r] := STALE;
      touched[r] := false;
      refLast[r] := ZERO;
      refTouched[r] := false;
    end;

    steal[0] := 0;
    steal[1] := 0;
    turn := 0;
    undefine refColReg;
    formulaDiffers := false;
    wrongColumn := false;
  end;
end;

ruleset f0: boolean; f1: boolean;
        row: RowField; col: ColField; colLast: boolean; tabLast: boolean do
  rule "cycle"
    !finished()
    & (!f0 | steal[0] < FSTEAL)
    & (!f1 | steal[1] < FSTEAL)
    & (readPossible() | (row = 0 & col = 0 & !colLast & !tabLast))
  ==>
  var granted: boolean;
      stall: boolean;
      writeNow: boolean;
      writeRow: Row;
      writeAddress: Address;
      previous: Value;
      oldMemory: array [Row] of Value;
      oldTouched: array [Row] of boolean;
      e: Entry;
      used: Column;
  begin
    -- Arbitrate the read port: framers first, alternating
    granted := f0 | f1;
    if f0 & f1 then
      steal[turn] := steal[turn] + 1;
      turn := 1 - turn;
    elsif f0 then
      steal[0] := steal[0] + 1;
    elsif f1 then
      steal[1] := steal[1] + 1;
    end;
    stall := granted & r2Valid & adds(r2Entry);

    oldMemory := memory;
    oldTouched := touched;

    -- Write stage: rotated XOR previous, written at this edge
    writeNow := false;
    if wValid then
      if adds(wEntry) then
        writeNow := true;
        writeRow := wEntry.row;
        writeAddress := wEntry.address;
        memory[writeRow] := writeAddress;
        touched[writeRow] := true;
      end;
    end;
    wValid := false;
    undefine wEntry;

    if !stall then
      -- Read issued for the entry entering the write stage
      if r2Valid then
        if adds(r2Entry) then
          if writeNow & writeRow = r2Entry.row then
            previous := writeAddress;
          elsif !oldTouched[r2Entry.row] then
            previous := ZERO;
          else
            previous := oldMemory[r2Entry.row];
          end;
          assert previous = r2Entry.refPrevious "write does not extend its row";
          wValid := true;
          wEntry.address := r2Entry.address;
          wEntry.row := r2Entry.row;
        end;
      end;

      -- Second rotator stage
      r2Valid := r1Valid;
      if r1Valid then
        if colReg != r1Entry.refColumn then
          wrongColumn := true;
        end;
        r2Entry := r1Entry;
        undefine r2Entry.refColumn;
      else
        undefine r2Entry;
      end;

      -- First rotator stage reads the column register loaded at this edge
      r1Valid := lValid;
      if lValid then
        r1Entry := lEntry;
        undefine r1Entry.column;
        undefine r1Entry.load;
        if lEntry.load then
          colReg := lEntry.column;
        end;
      else
        undefine r1Entry;
      end;

      -- Table word: stop rules, then to the column load stage
      lValid := false;
      undefine lEntry;
      if tValid then
        if tWord.column >= columns then
          stopped := true;
        else
          e.address := tWord.address;
          e.row := tWord.row;
          e.column := tWord.column;
          e.load := first | prevLast;

          -- Reference: the specification's encoder, one entry at a time
          if e.load then
            refColReg := tWord.column;
          end;
          e.refColumn := refColReg;
          if tWord.row < NROWS then
            e.refPrevious := refLast[tWord.row];
            refLast[tWord.row] := tWord.address;
            refTouched[tWord.row] := true;
            if tWord.column != refColReg then
              formulaDiffers := true;
            end;
          end;

          lValid := true;
          lEntry := e;
          first := false;
          prevLast := tWord.columnLast;
          if tWord.tableLast | tWord.address = TSIZE - 1 then
            stopped := true;
          end;
        end;
      end;

      -- Read the next table word, one ahead
      tValid := false;
      undefine tWord;
      if !stopped & fetch < TSIZE then
        tValid := true;
        tWord.address := fetch;
        tWord.row := row;
        tWord.column := col;
        tWord.columnLast := colLast;
        tWord.tableLast := tabLast;
        fetch := fetch + 1;
      elsif fetch = TSIZE then
        stopped := true;
      end;
    end;
  end;
end;

rule "codeword done"
  finished()
==>
begin
end;

-- Properties

invariant "parity equals the reference"
  finished() ->
    forall r: Row do
      (touched[r] ? memory[r] : ZERO) = refLast[r]
    end;

invariant "touched mask equals the rows the table names"
  finished() ->
    forall r: Row do touched[r] = refTouched[r] end;

invariant "contribution from the column the table names"
  !wrongColumn;

invariant "rows never touched read as zero"
  finished() ->
    forall r: Row do !touched[r] -> refLast[r] = ZERO end;
