/* Register state tasks for the four-state run */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include <vpi_user.h>

/* Cell model registers that hold a power-up value. The device sets them through GSR, which the
 * four-state run does not rely on, so they are made unknown after the initial blocks. */
static const char *const cell_registers[][2] = {
    {"TRELLIS_FF", "Q"},
    {"ODDRX1F", "first"},
    {"ODDRX1F", "second"},
    {"DP16KD", "latch_a"},
    {"DP16KD", "out_a"},
    {"DP16KD", "latch_b"},
    {"DP16KD", "out_b"},
};

#define CELL_REGISTER_COUNT (sizeof cell_registers / sizeof cell_registers[0])

static int cell_count[CELL_REGISTER_COUNT];
static int unknown_count;
static int register_count;
static FILE *listing;

static int is_cell_register(const char *module, const char *name) {
    size_t i;
    for (i = 0; i < CELL_REGISTER_COUNT; i++)
        if (strcmp(module, cell_registers[i][0]) == 0 && strcmp(name, cell_registers[i][1]) == 0)
            return (int)i;
    return -1;
}

static int is_cell_model(const char *module) {
    size_t i;
    for (i = 0; i < CELL_REGISTER_COUNT; i++)
        if (strcmp(module, cell_registers[i][0]) == 0)
            return 1;
    return strcmp(module, "EHXPLLL") == 0 || strcmp(module, "TRELLIS_IO") == 0;
}

static void make_unknown(vpiHandle reg) {
    int size = vpi_get(vpiSize, reg);
    char *bits = malloc((size_t)size + 1);
    s_vpi_value value;
    memset(bits, 'x', (size_t)size);
    bits[size] = '\0';
    value.format = vpiBinStrVal;
    value.value.str = bits;
    vpi_put_value(reg, &value, NULL, vpiNoDelay);
    free(bits);
}

static int has_unknown(vpiHandle reg) {
    s_vpi_value value;
    value.format = vpiBinStrVal;
    vpi_get_value(reg, &value);
    return strpbrk(value.value.str, "xXzZ") != NULL;
}

/* Visit every register below a scope. The module name is that of the closest enclosing module
 * instance, so that generate blocks inside a cell model still count as the cell. */
typedef void (*visit_fn)(vpiHandle reg, const char *module);

static void walk(vpiHandle scope, const char *module, visit_fn visit) {
    vpiHandle iterator;
    vpiHandle item;
    const char *own = module;
    char name[128];

    if (vpi_get(vpiType, scope) == vpiModule) {
        strncpy(name, vpi_get_str(vpiDefName, scope), sizeof name - 1);
        name[sizeof name - 1] = '\0';
        own = name;
    }

    iterator = vpi_iterate(vpiReg, scope);
    if (iterator)
        while ((item = vpi_scan(iterator)) != NULL)
            visit(item, own);

    iterator = vpi_iterate(vpiInternalScope, scope);
    if (iterator)
        while ((item = vpi_scan(iterator)) != NULL)
            walk(item, own, visit);
}

static vpiHandle scope_argument(void) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle scope = arguments ? vpi_scan(arguments) : NULL;
    if (arguments && scope)
        vpi_free_object(arguments);
    return scope;
}

static void start_visit(vpiHandle reg, const char *module) {
    int index = is_cell_register(module, vpi_get_str(vpiName, reg));
    if (index >= 0) {
        make_unknown(reg);
        cell_count[index]++;
    }
}

/* $register_start(scope): make the power-up registers of the cell models unknown */
static PLI_INT32 register_start(PLI_BYTE8 *data) {
    vpiHandle scope = scope_argument();
    size_t i;
    (void)data;
    if (!scope) {
        vpi_printf("four-state: FAIL $register_start needs a scope\n");
        vpi_control(vpiFinish, 1);
        return 0;
    }
    memset(cell_count, 0, sizeof cell_count);
    walk(scope, "", start_visit);
    for (i = 0; i < CELL_REGISTER_COUNT; i++)
        if (cell_count[i] > 0)
            vpi_printf("four-state: %d %s.%s registers set unknown\n", cell_count[i],
                       cell_registers[i][0], cell_registers[i][1]);
    return 0;
}

static void end_visit(vpiHandle reg, const char *module) {
    if (is_cell_model(module) && is_cell_register(module, vpi_get_str(vpiName, reg)) < 0)
        return;
    register_count++;
    if (!has_unknown(reg))
        return;
    unknown_count++;
    if (listing)
        fprintf(listing, "%s (%s)\n", vpi_get_str(vpiFullName, reg), module);
}

/* $register_unknown(scope, file): list the registers still unknown and return their count */
static PLI_INT32 register_unknown(PLI_BYTE8 *data) {
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    vpiHandle arguments = vpi_iterate(vpiArgument, call);
    vpiHandle scope = arguments ? vpi_scan(arguments) : NULL;
    vpiHandle path = scope ? vpi_scan(arguments) : NULL;
    s_vpi_value value;
    int written;
    (void)data;

    if (!scope || !path) {
        vpi_printf("four-state: FAIL $register_unknown needs a scope and a file name\n");
        vpi_control(vpiFinish, 1);
        return 0;
    }
    vpi_free_object(arguments);

    value.format = vpiStringVal;
    vpi_get_value(path, &value);
    listing = fopen(value.value.str, "w");
    written = listing != NULL;
    if (!written)
        vpi_printf("four-state: FAIL cannot write %s\n", value.value.str);

    unknown_count = 0;
    register_count = 0;
    walk(scope, "", end_visit);
    if (listing)
        fclose(listing);
    listing = NULL;

    value.format = vpiIntVal;
    value.value.integer = written ? unknown_count : -1;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
    vpi_printf("four-state: %d of %d registers unknown at the end\n", unknown_count, register_count);
    return 0;
}

static PLI_INT32 integer_size(PLI_BYTE8 *data) {
    (void)data;
    return 32;
}

static void register_tasks(void) {
    s_vpi_systf_data task;

    memset(&task, 0, sizeof task);
    task.type = vpiSysTask;
    task.tfname = "$register_start";
    task.calltf = register_start;
    vpi_register_systf(&task);

    memset(&task, 0, sizeof task);
    task.type = vpiSysFunc;
    task.sysfunctype = vpiIntFunc;
    task.tfname = "$register_unknown";
    task.calltf = register_unknown;
    task.sizetf = integer_size;
    vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, NULL};
